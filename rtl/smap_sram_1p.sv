// Single-port 256 x 48 SRAM macro with its self-test stage, whole-word writes.
// The stage drives the macro's BIST pin set from registers beside the macro,
// so the functional pins keep their paths. A test read is taken by the user's
// own read register at DOUT and compared with the expected word in the next
// cycle, under bist_check from the sequencer. Any difference sets the sticky
// fail flag.
module smap_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
  input  logic [47:0] rdata_q,
  input  logic        bist_clear,
  input  logic        bist_enable,
  input  logic        bist_op_a,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_even,
  input  logic        bist_odd,
  input  logic        bist_check,
  input  logic        bist_expected_even,
  input  logic        bist_expected_odd,
  output logic        bist_fail
);

  // self-test stage
  logic        bist_en_a_q;
  logic        bist_men_a_q;
  logic        bist_write_q;
  logic [7:0]  bist_address_q;
  logic        bist_even_q;
  logic        bist_odd_q;
  logic [47:0] bist_word;
  logic        stage_clk;

  // compare
  logic [47:0] expected_word;
  logic        mismatch;

  // Kept as a net of its own, so that synthesis does not fold the gating into
  // the comparator and the comparator stays still while the read register
  // serves the function.
  (* keep *) logic [47:0] compared_word;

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
      bist_men_a_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_en_a_q <= bist_enable;
      bist_men_a_q <= bist_op_a;
      bist_write_q <= bist_write;
      bist_fail <= !bist_clear && (bist_fail || mismatch);
    end
  end

  always_ff @(posedge stage_clk) begin
    bist_address_q <= bist_address;
    bist_even_q <= bist_even;
    bist_odd_q <= bist_odd;
  end

  for (genvar i = 0; i < 48; i++) begin : g_bit
    assign bist_word[i] = i[0] ? bist_odd_q : bist_even_q;
    assign expected_word[i] = i[0] ? bist_expected_odd : bist_expected_even;
  end

  // In test mode the BIST enable is held high, which shuts out the
  // functional pins, and the BIST memory enable low, so that scan shift and
  // capture never reach the array.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_a_q || test_mode),
    .A_BIST_MEN  (bist_men_a_q && !test_mode),
    .A_BIST_WEN  (bist_men_a_q && bist_write_q),
    .A_BIST_REN  (bist_men_a_q && !bist_write_q),
    .A_BIST_ADDR (bist_address_q),
    .A_BIST_DIN  (bist_word),
    .A_BIST_BM   ({48{1'b1}})
  );

  // compare from the read register, which loads in the cycle after a test read
  assign compared_word = rdata_q & {48{bist_check}};
  assign mismatch = bist_check && (compared_word != expected_word);

endmodule
