// HT cyclic shift: rotates a point by a sine-table phase, three register stages
module smap_rotator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        operand_load,
  input  logic        product_load,
  input  logic        result_load,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [6:0]  in_phase,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic signed [12:0] cos_value;
  logic signed [12:0] sin_value;

  logic signed [11:0] point_i;
  logic signed [11:0] point_q;
  logic signed [12:0] cos_q;
  logic signed [12:0] sin_q;

  logic signed [24:0] product_ic;
  logic signed [24:0] product_qs;
  logic signed [24:0] product_is;
  logic signed [24:0] product_qc;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  /* verilator lint_on UNUSEDSIGNAL */

  logic operand_clk;
  logic product_clk;
  logic result_clk;

  smap_sine_rom u_rom (
    .phase     (in_phase),
    .cos_value (cos_value),
    .sin_value (sin_value)
  );

  // Each stage loads only while a valid point passes through it, so the
  // multipliers see no new operands between points.
  smap_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  smap_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  smap_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // multiplier inputs
  always_ff @(posedge operand_clk) begin
    point_i <= in_i;
    point_q <= in_q;
    cos_q <= cos_value;
    sin_q <= sin_value;
  end

  // products
  always_ff @(posedge product_clk) begin
    product_ic <= point_i * cos_q;
    product_qs <= point_q * sin_q;
    product_is <= point_i * sin_q;
    product_qc <= point_q * cos_q;
  end

  assign sum_i = 26'(product_ic) - 26'(product_qs) + 26'sd1024;
  assign sum_q = 26'(product_is) + 26'(product_qc) + 26'sd1024;

  function automatic logic [11:0] round_sat(input logic signed [14:0] shifted);
    if (shifted > 15'sd2047) begin
      return 12'h7ff;
    end else if (shifted < -15'sd2048) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  // result
  always_ff @(posedge result_clk) begin
    out_i <= round_sat(sum_i[25:11]);
    out_q <= round_sat(sum_q[25:11]);
  end

endmodule
