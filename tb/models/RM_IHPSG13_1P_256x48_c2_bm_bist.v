// Simulation model of the 256 x 48 single-port SRAM macro, zero delay
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [47:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input         A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output [47:0] A_DOUT,
  input  [47:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [47:0] A_BIST_DIN,
  input  [47:0] A_BIST_BM
);

  reg [47:0] mem [0:255];
  reg [47:0] out;

  // BIST port selection
  wire        clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [47:0] bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire [47:0] merged = (mem[addr] & ~bm) | (din & bm);

  always @(posedge clk) begin
    if (men && wen) begin
      mem[addr] <= merged;
      if (ren)
        out <= merged;
    end else if (men && ren) begin
      out <= mem[addr];
    end
  end

  assign A_DOUT = out;

endmodule
