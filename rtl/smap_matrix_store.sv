// Active and shadow copies of this chain's row of the mapping matrix. The
// matrix port writes the shadow copy while the mapper reads the active one, so
// each single-port macro has one user at a time. A swap exchanges the roles of
// the two copies and takes effect from the next cycle.
module smap_matrix_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mw_valid,
  input  logic [7:0]  mw_addr,
  input  logic [47:0] mw_data,
  input  logic        mw_swap,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data
);

  logic        active;
  logic        read_copy_d1;
  logic        read_copy_d2;
  logic [47:0] copy0_rdata;
  logic [47:0] copy1_rdata;
  logic [47:0] copy0_q;
  logic [47:0] copy1_q;

  // active copy select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      active <= 1'b0;
    else if (mw_swap)
      active <= !active;
  end

  smap_sram_1p u_copy0 (
    .clk   (clk),
    .en    (active ? mw_valid : rd_en),
    .write (active),
    .addr  (active ? mw_addr : rd_addr),
    .wdata (mw_data),
    .rdata (copy0_rdata)
  );

  smap_sram_1p u_copy1 (
    .clk   (clk),
    .en    (active ? rd_en : mw_valid),
    .write (!active),
    .addr  (active ? rd_addr : mw_addr),
    .wdata (mw_data),
    .rdata (copy1_rdata)
  );

  // macro output registers
  always_ff @(posedge clk) begin
    copy0_q <= copy0_rdata;
    copy1_q <= copy1_rdata;
    read_copy_d1 <= active;
    read_copy_d2 <= read_copy_d1;
  end

  assign rd_data = read_copy_d2 ? copy1_q : copy0_q;

endmodule
