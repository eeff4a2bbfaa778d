// Simulation model of the 256 x 32 two-port SRAM macro, zero delay
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input         A_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  /* verilator lint_off UNUSEDSIGNAL */
  input         B_DLY,
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] mem [0:255];
  reg [31:0] a_out;
  reg [31:0] b_out;

  // BIST port selection
  wire        a_clk  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = B_BIST_EN ? B_BIST_BM   : B_BM;

  wire [31:0] a_merged = (mem[a_addr] & ~a_bm) | (a_din & a_bm);
  wire [31:0] b_merged = (mem[b_addr] & ~b_bm) | (b_din & b_bm);

  // port A
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      mem[a_addr] <= a_merged;
      if (a_ren)
        a_out <= a_merged;
    end else if (a_men && a_ren) begin
      a_out <= mem[a_addr];
    end
  end

  // port B
  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      mem[b_addr] <= b_merged;
      if (b_ren)
        b_out <= b_merged;
    end else if (b_men && b_ren) begin
      b_out <= mem[b_addr];
    end
  end

  assign A_DOUT = a_out;
  assign B_DOUT = b_out;

endmodule
