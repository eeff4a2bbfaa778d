// Active and shadow copies of this chain's row of the mapping matrix. The
// matrix port writes the shadow copy while the mapper reads the active one, so
// each single-port macro has one user at a time. A swap exchanges the roles of
// the two copies and takes effect from the next cycle. A read of the word that
// the active copy's output already holds is not sent to the macro.
module smap_matrix_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        map_start,
  input  logic        mw_valid,
  input  logic [7:0]  mw_addr,
  input  logic [47:0] mw_data,
  input  logic        mw_swap,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data,
  input  logic        bist_clear,
  input  logic        bist_enable,
  input  logic        bist_op_a,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_even,
  input  logic        bist_odd,
  input  logic        bist_read,
  input  logic        bist_check,
  input  logic        bist_expected_even,
  input  logic        bist_expected_odd,
  output logic [1:0]  bist_fail
);

  logic        active;
  logic        read_copy_d1;
  logic        read_copy_d2;
  logic        held_valid;
  logic [7:0]  held_addr;
  logic        repeat_read;
  logic        macro_read;
  logic        copy0_read_d1;
  logic        copy1_read_d1;
  logic        held_clk;
  logic        copy0_clk;
  logic        copy1_clk;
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

  // Skip a read of the word last read from the active copy. The active copy is
  // never written, so its output still holds that word until a swap; the held
  // address is also dropped at a map start.
  assign repeat_read = held_valid && (rd_addr == held_addr);
  assign macro_read = rd_en && !repeat_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else if (mw_swap || map_start)
      held_valid <= 1'b0;
    else if (macro_read)
      held_valid <= 1'b1;
  end

  smap_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (macro_read),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_addr <= rd_addr;
  end

  smap_sram_1p u_copy0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .en           (active ? mw_valid : macro_read),
    .write        (active),
    .addr         (active ? mw_addr : rd_addr),
    .wdata        (mw_data),
    .rdata        (copy0_rdata),
    .rdata_q      (copy0_q),
    .bist_clear   (bist_clear),
    .bist_enable  (bist_enable),
    .bist_op_a    (bist_op_a),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_even    (bist_even),
    .bist_odd     (bist_odd),
    .bist_check   (bist_check),
    .bist_expected_even (bist_expected_even),
    .bist_expected_odd  (bist_expected_odd),
    .bist_fail    (bist_fail[0])
  );

  smap_sram_1p u_copy1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .en           (active ? macro_read : mw_valid),
    .write        (!active),
    .addr         (active ? rd_addr : mw_addr),
    .wdata        (mw_data),
    .rdata        (copy1_rdata),
    .rdata_q      (copy1_q),
    .bist_clear   (bist_clear),
    .bist_enable  (bist_enable),
    .bist_op_a    (bist_op_a),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_even    (bist_even),
    .bist_odd     (bist_odd),
    .bist_check   (bist_check),
    .bist_expected_even (bist_expected_even),
    .bist_expected_odd  (bist_expected_odd),
    .bist_fail    (bist_fail[1])
  );

  // Macro output registers, loaded after a read. The self-test compares its
  // reads from them too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy0_read_d1 <= 1'b0;
      copy1_read_d1 <= 1'b0;
    end else begin
      copy0_read_d1 <= macro_read && !active;
      copy1_read_d1 <= macro_read && active;
    end
  end

  smap_clock_gate u_gate_copy0 (
    .clk         (clk),
    .enable      (copy0_read_d1 || bist_read),
    .test_enable (scan_en),
    .gated_clk   (copy0_clk)
  );

  smap_clock_gate u_gate_copy1 (
    .clk         (clk),
    .enable      (copy1_read_d1 || bist_read),
    .test_enable (scan_en),
    .gated_clk   (copy1_clk)
  );

  always_ff @(posedge copy0_clk) begin
    copy0_q <= copy0_rdata;
  end

  always_ff @(posedge copy1_clk) begin
    copy1_q <= copy1_rdata;
  end

  always_ff @(posedge clk) begin
    read_copy_d1 <= active;
    read_copy_d2 <= read_copy_d1;
  end

  assign rd_data = read_copy_d2 ? copy1_q : copy0_q;

endmodule
