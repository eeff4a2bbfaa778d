// Branch register set placed directly above the north pins of one chain
module smap_branch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_bc_valid,
  input  logic [23:0] in_bc_point,
  input  logic [6:0]  in_bc_bin,
  input  logic [1:0]  in_bc_stream,
  input  logic        in_bc_last,
  input  logic        in_bc_map_start,
  input  logic [1:0]  in_bc_map_half,
  input  logic [1:0]  in_bc_map_mode,
  input  logic        in_bc_xf_start,
  input  logic [1:0]  in_bc_xf_half,
  input  logic        in_bc_xf_size,
  input  logic        in_bc_rd_start,
  input  logic [1:0]  in_bc_rd_half,
  input  logic        in_bc_rd_size,
  input  logic [7:0]  in_bc_rd_count,
  input  logic [6:0]  in_bc_rd_offset,
  input  logic        in_bc_rd_legacy,
  input  logic        in_mw_valid,
  input  logic [7:0]  in_mw_addr,
  input  logic [47:0] in_mw_data,
  input  logic        in_mw_swap,
  input  logic [3:0]  in_cfg_lcs,
  input  logic        chain_off,
  input  logic        in_bist_start,
  input  logic        bist_busy,

  output logic        bc_valid,
  output logic [23:0] bc_point,
  output logic [6:0]  bc_bin,
  output logic [1:0]  bc_stream,
  output logic        bc_last,
  output logic        bc_map_start,
  output logic [1:0]  bc_map_half,
  output logic [1:0]  bc_map_mode,
  output logic        bc_xf_start,
  output logic [1:0]  bc_xf_half,
  output logic        bc_xf_size,
  output logic        bc_rd_start,
  output logic [1:0]  bc_rd_half,
  output logic        bc_rd_size,
  output logic [7:0]  bc_rd_count,
  output logic [6:0]  bc_rd_offset,
  output logic        bc_rd_legacy,
  output logic        mw_valid,
  output logic [7:0]  mw_addr,
  output logic [47:0] mw_data,
  output logic        mw_swap,
  output logic [3:0]  cfg_lcs,
  output logic        bist_start,

  input  logic        in_bist_done,
  input  logic [3:0]  in_bist_fail,
  output logic        bist_done,
  output logic [3:0]  bist_fail
);

  logic point_clk;
  logic command_clk;
  logic matrix_word_clk;
  logic command_load;
  logic result_clk;

  // A reset that is low from power-up shows no falling edge in simulation, so
  // the gates of registers with a reset stay open while it is low.
  assign command_load = in_bc_map_start || in_bc_xf_start || in_bc_rd_start || !rst_n;

  smap_clock_gate u_gate_point (
    .clk         (clk),
    .enable      (in_bc_valid),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  smap_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (command_load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  smap_clock_gate u_gate_matrix_word (
    .clk         (clk),
    .enable      (in_mw_valid),
    .test_enable (scan_en),
    .gated_clk   (matrix_word_clk)
  );

  // strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_map_start <= 1'b0;
      bc_xf_start <= 1'b0;
      bc_rd_start <= 1'b0;
      mw_valid <= 1'b0;
      mw_swap <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bc_valid <= in_bc_valid;
      bc_map_start <= in_bc_map_start;
      bc_xf_start <= in_bc_xf_start;
      bc_rd_start <= in_bc_rd_start && !chain_off;
      mw_valid <= in_mw_valid;
      mw_swap <= in_mw_swap;
      bist_start <= in_bist_start;
    end
  end

  // point fields
  always_ff @(posedge point_clk) begin
    bc_point <= in_bc_point;
    bc_bin <= in_bc_bin;
    bc_stream <= in_bc_stream;
    bc_last <= in_bc_last;
  end

  // command fields
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lcs <= 4'd0;
    end else begin
      cfg_lcs <= in_cfg_lcs;
    end
  end

  always_ff @(posedge command_clk) begin
    bc_map_half <= in_bc_map_half;
    bc_map_mode <= in_bc_map_mode;
    bc_xf_half <= in_bc_xf_half;
    bc_xf_size <= in_bc_xf_size;
    bc_rd_half <= in_bc_rd_half;
    bc_rd_size <= in_bc_rd_size;
    bc_rd_count <= in_bc_rd_count;
    bc_rd_offset <= in_bc_rd_offset;
    bc_rd_legacy <= in_bc_rd_legacy;
  end

  // matrix word
  always_ff @(posedge matrix_word_clk) begin
    mw_addr <= in_mw_addr;
    mw_data <= in_mw_data;
  end

  // self-test result of the chain, clocked only while the test runs
  smap_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (bist_busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 4'd0;
    end else begin
      bist_done <= in_bist_done;
      bist_fail <= in_bist_fail;
    end
  end

endmodule
