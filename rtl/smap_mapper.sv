// Spatial mapping of broadcast points into the working bank. Each point is
// multiplied by the coefficient of its stream from the active matrix copy and
// the products are summed over the streams of the tone. The point flagged last
// closes the tone, and its sum is rounded to 16 bits and written to the tone's
// bin seven cycles after that point was at the chain port. Legacy and zero
// modes substitute the coefficient (1.0 on stream 0, or 0) so that every mode
// goes through the same multiplier.
module smap_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        map_start,
  input  logic [1:0]  map_half,
  input  logic [1:0]  map_mode,
  input  logic        pt_valid,
  input  logic [23:0] pt_data,
  input  logic [6:0]  pt_bin,
  input  logic [1:0]  pt_stream,
  input  logic        pt_last,
  output logic        coef_rd_en,
  output logic [7:0]  coef_rd_addr,
  input  logic [47:0] coef_rd_data,
  output logic        wr_en,
  output logic        wr_bank,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  localparam logic [1:0] MODE_LEGACY = 2'd1;
  localparam logic [1:0] MODE_MATRIX = 2'd2;
  localparam logic [23:0] COEF_ONE = 24'd1024;

  logic        valid_d1;
  logic        valid_d2;
  logic        valid_d3;
  logic        valid_d4;
  logic        close_d5;
  logic        last_d1;
  logic        last_d2;
  logic        last_d3;
  logic        last_d4;
  logic [6:0]  bin_d1;
  logic [6:0]  bin_d2;
  logic [6:0]  bin_d3;
  logic [6:0]  bin_d4;
  logic [6:0]  bin_d5;
  logic [6:0]  bin_d6;
  logic [1:0]  stream_d1;
  logic [1:0]  stream_d2;
  logic [23:0] point_d1;
  logic [23:0] point_d2;
  logic [23:0] coef;

  logic signed [11:0] x_i;
  logic signed [11:0] x_q;
  logic signed [11:0] w_i;
  logic signed [11:0] w_q;
  logic signed [23:0] prod_ii;
  logic signed [23:0] prod_qq;
  logic signed [23:0] prod_iq;
  logic signed [23:0] prod_qi;
  logic signed [26:0] acc_i;
  logic signed [26:0] acc_q;
  logic signed [26:0] acc_i_base;
  logic signed [26:0] acc_q_base;
  logic               tone_open;
  logic               delay1_clk;
  logic               delay2_clk;
  logic               operands_clk;
  logic               products_clk;
  logic               accumulator_clk;
  logic               result_clk;

  function automatic logic [15:0] round_sat16(input logic signed [26:0] acc);
    logic signed [26:0] scaled;
    scaled = (acc + 27'sd32) >>> 6;
    if (scaled > 27'sd32767)
      return 16'h7fff;
    else if (scaled < -27'sd32768)
      return 16'h8000;
    else
      return scaled[15:0];
  endfunction

  // coefficient read
  assign coef_rd_en = pt_valid && (map_mode == MODE_MATRIX);
  assign coef_rd_addr = {pt_bin, pt_stream[1]};

  // point pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1 <= 1'b0;
      valid_d2 <= 1'b0;
      valid_d3 <= 1'b0;
      valid_d4 <= 1'b0;
    end else begin
      valid_d1 <= pt_valid;
      valid_d2 <= valid_d1;
      valid_d3 <= valid_d2;
      valid_d4 <= valid_d3;
    end
  end

  smap_clock_gate u_gate_delay1 (
    .clk         (clk),
    .enable      (pt_valid),
    .test_enable (scan_en),
    .gated_clk   (delay1_clk)
  );

  always_ff @(posedge delay1_clk) begin
    last_d1 <= pt_last;
    bin_d1 <= pt_bin;
    stream_d1 <= pt_stream;
    point_d1 <= pt_data;
  end

  smap_clock_gate u_gate_delay2 (
    .clk         (clk),
    .enable      (valid_d1),
    .test_enable (scan_en),
    .gated_clk   (delay2_clk)
  );

  always_ff @(posedge delay2_clk) begin
    last_d2 <= last_d1;
    bin_d2 <= bin_d1;
    stream_d2 <= stream_d1;
    point_d2 <= point_d1;
  end

  // coefficient by mode
  always_comb begin
    if (map_mode == MODE_MATRIX)
      coef = stream_d2[0] ? coef_rd_data[47:24] : coef_rd_data[23:0];
    else if (map_mode == MODE_LEGACY && stream_d2 == 2'd0)
      coef = COEF_ONE;
    else
      coef = 24'd0;
  end

  // multiplier operands
  smap_clock_gate u_gate_operands (
    .clk         (clk),
    .enable      (valid_d2),
    .test_enable (scan_en),
    .gated_clk   (operands_clk)
  );

  always_ff @(posedge operands_clk) begin
    x_i <= point_d2[11:0];
    x_q <= point_d2[23:12];
    w_i <= coef[11:0];
    w_q <= coef[23:12];
    last_d3 <= last_d2;
    bin_d3 <= bin_d2;
  end

  // products
  smap_clock_gate u_gate_products (
    .clk         (clk),
    .enable      (valid_d3),
    .test_enable (scan_en),
    .gated_clk   (products_clk)
  );

  always_ff @(posedge products_clk) begin
    prod_ii <= x_i * w_i;
    prod_qq <= x_q * w_q;
    prod_iq <= x_i * w_q;
    prod_qi <= x_q * w_i;
    last_d4 <= last_d3;
    bin_d4 <= bin_d3;
  end

  // accumulate over the streams of a tone
  assign acc_i_base = tone_open ? acc_i : 27'sd0;
  assign acc_q_base = tone_open ? acc_q : 27'sd0;

  smap_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (valid_d4),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    acc_i <= acc_i_base + 27'(prod_ii) - 27'(prod_qq);
    acc_q <= acc_q_base + 27'(prod_iq) + 27'(prod_qi);
    bin_d5 <= bin_d4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_open <= 1'b0;
      close_d5 <= 1'b0;
      wr_en <= 1'b0;
    end else begin
      if (map_start)
        tone_open <= 1'b0;
      else if (valid_d4)
        tone_open <= !last_d4;
      close_d5 <= valid_d4 && last_d4;
      wr_en <= close_d5;
    end
  end

  // round and write
  smap_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (close_d5),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    wr_data <= {round_sat16(acc_q), round_sat16(acc_i)};
    bin_d6 <= bin_d5;
  end

  assign wr_bank = map_half[0];
  assign wr_addr = {map_half[1], bin_d6};

endmodule
