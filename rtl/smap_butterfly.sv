// Radix-2 butterfly lane: rounded half sum at once, twiddled difference three cycles later
module smap_butterfly (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        operand_valid,
  input  logic        product_valid,
  input  logic        result_valid,
  input  logic [31:0] a_word,
  input  logic [31:0] c_word,
  input  logic [6:0]  phase,
  output logic [31:0] sum_word,
  output logic [31:0] diff_word
);

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] c_i;
  logic signed [15:0] c_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [12:0] rom_cos;
  logic signed [12:0] rom_sin;

  logic signed [16:0] diff_i_cos;
  logic signed [16:0] diff_i_sin;
  logic signed [16:0] diff_q_cos;
  logic signed [16:0] diff_q_sin;
  logic signed [12:0] cos_for_i;
  logic signed [12:0] cos_for_q;
  logic signed [12:0] sin_for_i;
  logic signed [12:0] sin_for_q;

  logic signed [29:0] prod_ic;
  logic signed [29:0] prod_qs;
  logic signed [29:0] prod_is;
  logic signed [29:0] prod_qc;

  logic signed [30:0] acc_i;
  logic signed [30:0] acc_q;
  logic signed [18:0] scaled_i;
  logic signed [18:0] scaled_q;
  logic signed [15:0] out_i;
  logic signed [15:0] out_q;

  logic               operands_clk;
  logic               products_clk;
  logic               result_clk;

  assign a_i = a_word[15:0];
  assign a_q = a_word[31:16];
  assign c_i = c_word[15:0];
  assign c_q = c_word[31:16];

  // half sum
  assign sum_i = 16'((17'(a_i) + 17'(c_i) + 17'sd1) >>> 1);
  assign sum_q = 16'((17'(a_q) + 17'(c_q) + 17'sd1) >>> 1);
  assign sum_word = {sum_q, sum_i};

  smap_sine_rom u_rom (
    .phase     (phase),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  // Multiplier inputs, one copy for each product. A shared register fanned
  // out to two multipliers spent 1.3 ns on wire and buffers before the first
  // partial product at 6.25 ns.
  smap_clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (operands_clk)
  );

  always_ff @(posedge operands_clk) begin
    diff_i_cos <= 17'(a_i) - 17'(c_i);
    diff_i_sin <= 17'(a_i) - 17'(c_i);
    diff_q_cos <= 17'(a_q) - 17'(c_q);
    diff_q_sin <= 17'(a_q) - 17'(c_q);
    cos_for_i <= rom_cos;
    cos_for_q <= rom_cos;
    sin_for_i <= rom_sin;
    sin_for_q <= rom_sin;
  end

  // products
  smap_clock_gate u_gate_products (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (products_clk)
  );

  always_ff @(posedge products_clk) begin
    prod_ic <= diff_i_cos * cos_for_i;
    prod_qs <= diff_q_sin * sin_for_i;
    prod_is <= diff_i_sin * sin_for_q;
    prod_qc <= diff_q_cos * cos_for_q;
  end

  // round and saturate
  assign acc_i = 31'(prod_ic) - 31'(prod_qs) + 31'sd2048;
  assign acc_q = 31'(prod_is) + 31'(prod_qc) + 31'sd2048;
  assign scaled_i = 19'(acc_i >>> 12);
  assign scaled_q = 19'(acc_q >>> 12);

  always_comb begin
    out_i = scaled_i[15:0];
    if (scaled_i > 19'sd32767)
      out_i = 16'sh7fff;
    if (scaled_i < -19'sd32768)
      out_i = 16'sh8000;
    out_q = scaled_q[15:0];
    if (scaled_q > 19'sd32767)
      out_q = 16'sh7fff;
    if (scaled_q < -19'sd32768)
      out_q = 16'sh8000;
  end

  // twiddled difference
  smap_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    diff_word <= {out_q, out_i};
  end

endmodule
