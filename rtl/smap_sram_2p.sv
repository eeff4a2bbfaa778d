// Two-port 256 x 32 SRAM macro with its self-test stage, whole-word writes.
// The stage drives the macro's BIST pin set from registers beside the macro,
// so the functional pins keep their paths. Each port's test reads are taken
// at DOUT, by capture registers of the wrapper (OWN_CAPTURE) or by the user's
// own read registers, and compared with the expected word in the next cycle,
// under bist_check_a or bist_check_b from the sequencer. Any difference sets
// the sticky fail flag.
module smap_sram_2p #(
  parameter bit OWN_CAPTURE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        a_en,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic [31:0] a_rdata_q,
  input  logic        b_en,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata,
  input  logic [31:0] b_rdata_q,
  input  logic        bist_clear,
  input  logic        bist_enable,
  input  logic        bist_op_a,
  input  logic        bist_op_b,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_even,
  input  logic        bist_odd,
  input  logic        bist_read_a,
  input  logic        bist_read_b,
  input  logic        bist_check_a,
  input  logic        bist_check_b,
  input  logic        bist_expected_even,
  input  logic        bist_expected_odd,
  output logic        bist_fail
);

  // self-test stage
  logic        bist_en_a_q;
  logic        bist_en_b_q;
  logic        bist_men_a_q;
  logic        bist_men_b_q;
  logic        bist_write_q;
  logic [7:0]  bist_address_q;
  logic        bist_even_q;
  logic        bist_odd_q;
  logic [31:0] bist_word;
  logic        stage_clk;

  // compare
  logic [31:0] expected_word;
  logic        mismatch;

  // The stage gate opens for the whole run and for the start's clear. A reset
  // that is low from power-up shows no falling edge in simulation, so it also
  // stays open while the reset is low.
  smap_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (bist_clear || bist_enable || bist_en_a_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_a_q <= 1'b0;
      bist_en_b_q <= 1'b0;
      bist_men_a_q <= 1'b0;
      bist_men_b_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_en_a_q <= bist_enable;
      bist_en_b_q <= bist_enable;
      bist_men_a_q <= bist_op_a;
      bist_men_b_q <= bist_op_b;
      bist_write_q <= bist_write;
      bist_fail <= !bist_clear && (bist_fail || mismatch);
    end
  end

  always_ff @(posedge stage_clk) begin
    bist_address_q <= bist_address;
    bist_even_q <= bist_even;
    bist_odd_q <= bist_odd;
  end

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign bist_word[i] = i[0] ? bist_odd_q : bist_even_q;
    assign expected_word[i] = i[0] ? bist_expected_odd : bist_expected_even;
  end

  // In test mode the BIST enable is held high, which shuts out the
  // functional pins, and the BIST memory enable low, so that scan shift and
  // capture never reach the array.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_en),
    .A_WEN       (a_write),
    .A_REN       (!a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_a_q || test_mode),
    .A_BIST_MEN  (bist_men_a_q && !test_mode),
    .A_BIST_WEN  (bist_men_a_q && bist_write_q),
    .A_BIST_REN  (bist_men_a_q && !bist_write_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  (bist_word),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_en),
    .B_WEN       (b_write),
    .B_REN       (!b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_b_q || test_mode),
    .B_BIST_MEN  (bist_men_b_q && !test_mode),
    .B_BIST_WEN  (bist_men_b_q && bist_write_q),
    .B_BIST_REN  (bist_men_b_q && !bist_write_q),
    .B_BIST_ADDR (bist_address_q),
    .B_BIST_DIN  (bist_word),
    .B_BIST_BM   ({32{1'b1}})
  );

  if (OWN_CAPTURE) begin : g_capture
    logic [31:0] capture_a_q;
    logic [31:0] capture_b_q;
    logic        capture_a_clk;
    logic        capture_b_clk;

    // capture, one gate a port, open in the cycle after a test read
    smap_clock_gate u_gate_capture_a (
      .clk         (clk),
      .enable      (bist_read_a),
      .test_enable (scan_en),
      .gated_clk   (capture_a_clk)
    );

    smap_clock_gate u_gate_capture_b (
      .clk         (clk),
      .enable      (bist_read_b),
      .test_enable (scan_en),
      .gated_clk   (capture_b_clk)
    );

    always_ff @(posedge capture_a_clk) begin
      capture_a_q <= a_rdata;
    end

    always_ff @(posedge capture_b_clk) begin
      capture_b_q <= b_rdata;
    end

    assign mismatch = (bist_check_a && (capture_a_q != expected_word)) ||
                      (bist_check_b && (capture_b_q != expected_word));
  end else begin : g_shared
    // The two ports are never tested in one cycle, so they share one
    // comparator. Its input is kept as a net of its own, so that synthesis
    // does not fold the gating into the comparator, which then stays still
    // while the read registers serve the function.
    (* keep *) logic [31:0] compared_word;

    assign compared_word = (a_rdata_q & {32{bist_check_a}}) | (b_rdata_q & {32{bist_check_b}});
    assign mismatch = (bist_check_a || bist_check_b) && (compared_word != expected_word);
  end

endmodule
