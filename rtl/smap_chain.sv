// One transmit chain: it maps broadcast points with its row of the matrix,
// transforms each field in place and reads the samples out at the transmit
// rate. Two dual-port working banks hold four half-buffers. The mapper writes
// on port A, the readout reads on port B, and the transform takes both ports
// of the other bank, so no bank port ever has two users.
module smap_chain #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         bc_valid,
  input  logic [23:0]  bc_point,
  input  logic [6:0]   bc_bin,
  input  logic [1:0]   bc_stream,
  input  logic         bc_last,
  input  logic         bc_map_start,
  input  logic [1:0]   bc_map_half,
  input  logic [1:0]   bc_map_mode,
  input  logic         bc_xf_start,
  input  logic [1:0]   bc_xf_half,
  input  logic         bc_xf_size,
  input  logic         bc_rd_start,
  input  logic [1:0]   bc_rd_half,
  input  logic         bc_rd_size,
  input  logic [7:0]   bc_rd_count,
  input  logic [6:0]   bc_rd_offset,
  input  logic         bc_rd_legacy,
  input  logic         mw_valid,
  input  logic [7:0]   mw_addr,
  input  logic [47:0]  mw_data,
  input  logic         mw_swap,
  input  logic [3:0]   cfg_lcs,
  output logic         smp_valid,
  output logic [23:0]  smp_data,
  input  logic [103:0] ft_in,
  output logic [103:0] ft_out,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail
);

  logic         valid_q;
  logic [23:0]  point_q;
  logic [6:0]   bin_q;
  logic [1:0]   stream_q;
  logic         last_q;
  logic         map_start_q;
  logic [1:0]   map_half_q;
  logic [1:0]   map_mode_q;
  logic         xf_start_q;
  logic [1:0]   xf_half_q;
  logic         xf_size_q;
  logic         rd_start_q;
  logic [1:0]   rd_half_q;
  logic         rd_size_q;
  logic [7:0]   rd_count_q;
  logic [6:0]   rd_offset_q;
  logic         rd_legacy_q;
  logic [3:0]   lcs_q;
  logic         mw_valid_q;
  logic [7:0]   mw_addr_q;
  logic [47:0]  mw_data_q;
  logic         mw_swap_q;
  logic [103:0] ft_q;
  logic         point_clk;
  logic         matrix_write_clk;
  logic         readout_command_clk;

  logic         coef_rd_en;
  logic [7:0]   coef_rd_addr;
  logic [47:0]  coef_rd_data;
  logic         map_wr_en;
  logic         map_wr_bank;
  logic [7:0]   map_wr_addr;
  logic [31:0]  map_wr_data;
  logic         xf_rd_en;
  logic [7:0]   xf_rd_addr;
  logic [31:0]  xf_rd_data;
  logic         xf_wr_en;
  logic [7:0]   xf_wr_addr;
  logic [31:0]  xf_wr_data;
  logic         out_rd_en;
  logic         out_rd_bank;
  logic [7:0]   out_rd_addr;
  logic [31:0]  port_a_q [2];
  logic [31:0]  port_b_q [2];
  logic [31:0]  a_rdata [2];
  logic [31:0]  b_rdata [2];
  logic [1:0]   a_read_d1;
  logic [1:0]   b_read_d1;
  logic         port_a_clk;
  logic         port_b_clk;

  logic         bist_clear;
  logic         bist_enable;
  logic         bist_op_a;
  logic         bist_op_b;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic         bist_even;
  logic         bist_odd;
  logic         bist_read_a;
  logic         bist_read_b;
  logic         bist_check_a;
  logic         bist_check_b;
  logic         bist_expected_even;
  logic         bist_expected_odd;

  assign scan_out = 4'd0;

  // input registers, command fields held until the next command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      map_start_q <= 1'b0;
      xf_start_q <= 1'b0;
      rd_start_q <= 1'b0;
      mw_valid_q <= 1'b0;
      mw_swap_q <= 1'b0;
      map_half_q <= 2'd0;
      map_mode_q <= 2'd0;
      xf_half_q <= 2'd0;
      xf_size_q <= 1'b0;
    end else begin
      valid_q <= bc_valid;
      map_start_q <= bc_map_start;
      xf_start_q <= bc_xf_start;
      rd_start_q <= bc_rd_start;
      mw_valid_q <= mw_valid;
      mw_swap_q <= mw_swap;
      if (bc_map_start) begin
        map_half_q <= bc_map_half;
        map_mode_q <= bc_map_mode;
      end
      if (bc_xf_start) begin
        xf_half_q <= bc_xf_half;
        xf_size_q <= bc_xf_size;
      end
    end
  end

  // readout command, its gate open in reset as well, since a reset that is
  // low from power-up shows no falling edge in simulation
  smap_clock_gate u_gate_readout_command (
    .clk         (clk),
    .enable      (bc_rd_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (readout_command_clk)
  );

  always_ff @(posedge readout_command_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_half_q <= 2'd0;
      rd_size_q <= 1'b0;
      rd_count_q <= 8'd0;
      rd_offset_q <= 7'd0;
      rd_legacy_q <= 1'b0;
      lcs_q <= 4'd0;
    end else begin
      rd_half_q <= bc_rd_half;
      rd_size_q <= bc_rd_size;
      rd_count_q <= bc_rd_count;
      rd_offset_q <= bc_rd_offset;
      rd_legacy_q <= bc_rd_legacy;
      lcs_q <= cfg_lcs;
    end
  end

  // broadcast point
  smap_clock_gate u_gate_point (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point_q <= bc_point;
    bin_q <= bc_bin;
    stream_q <= bc_stream;
    last_q <= bc_last;
  end

  // matrix write
  smap_clock_gate u_gate_matrix_write (
    .clk         (clk),
    .enable      (mw_valid),
    .test_enable (scan_en),
    .gated_clk   (matrix_write_clk)
  );

  always_ff @(posedge matrix_write_clk) begin
    mw_addr_q <= mw_addr;
    mw_data_q <= mw_data;
  end

  // receive feedthrough
  always_ff @(posedge clk) begin
    ft_q <= ft_in;
  end

  assign ft_out = ft_q;

  // memory self-test
  smap_bist u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done         (bist_done),
    .bist_clear   (bist_clear),
    .bist_enable  (bist_enable),
    .bist_op_a    (bist_op_a),
    .bist_op_b    (bist_op_b),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_even          (bist_even),
    .bist_odd           (bist_odd),
    .bist_read_a        (bist_read_a),
    .bist_read_b        (bist_read_b),
    .bist_check_a       (bist_check_a),
    .bist_check_b       (bist_check_b),
    .bist_expected_even (bist_expected_even),
    .bist_expected_odd  (bist_expected_odd)
  );

  smap_matrix_store u_matrix (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .map_start    (map_start_q),
    .mw_valid     (mw_valid_q),
    .mw_addr      (mw_addr_q),
    .mw_data      (mw_data_q),
    .mw_swap      (mw_swap_q),
    .rd_en        (coef_rd_en),
    .rd_addr      (coef_rd_addr),
    .rd_data      (coef_rd_data),
    .bist_clear   (bist_clear),
    .bist_enable  (bist_enable),
    .bist_op_a    (bist_op_a),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_even    (bist_even),
    .bist_odd     (bist_odd),
    .bist_read    (bist_read_a),
    .bist_check   (bist_check_a),
    .bist_expected_even (bist_expected_even),
    .bist_expected_odd  (bist_expected_odd),
    .bist_fail    (bist_fail[1:0])
  );

  smap_mapper u_mapper (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .map_start    (map_start_q),
    .map_half     (map_half_q),
    .map_mode     (map_mode_q),
    .pt_valid     (valid_q),
    .pt_data      (point_q),
    .pt_bin       (bin_q),
    .pt_stream    (stream_q),
    .pt_last      (last_q),
    .coef_rd_en   (coef_rd_en),
    .coef_rd_addr (coef_rd_addr),
    .coef_rd_data (coef_rd_data),
    .wr_en        (map_wr_en),
    .wr_bank      (map_wr_bank),
    .wr_addr      (map_wr_addr),
    .wr_data      (map_wr_data)
  );

  smap_xform #(
    .LANES (LANES)
  ) u_xform (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (xf_start_q),
    .half    (xf_half_q),
    .size    (xf_size_q),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_en   (xf_rd_en),
    .rd_addr (xf_rd_addr),
    .rd_data (xf_rd_data),
    .wr_en   (xf_wr_en),
    .wr_addr (xf_wr_addr),
    .wr_data (xf_wr_data)
  );

  assign xf_rd_data = port_a_q[xf_half_q[0]];

  smap_readout u_readout (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rd_start     (rd_start_q),
    .rd_half      (rd_half_q),
    .rd_size      (rd_size_q),
    .rd_count     (rd_count_q),
    .rd_offset    (rd_offset_q),
    .rd_legacy    (rd_legacy_q),
    .lcs          (lcs_q),
    .bank_rd_en   (out_rd_en),
    .bank_rd_bank (out_rd_bank),
    .bank_rd_addr (out_rd_addr),
    .bank0_data   (port_b_q[0]),
    .bank1_data   (port_b_q[1]),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data)
  );

  // working banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        map_use;
    logic        xf_read_use;
    logic        out_use;
    logic        xf_write_use;
    logic        a_en;
    logic        a_write;
    logic        b_en;
    logic        b_write;

    assign map_use = map_wr_en && (map_wr_bank == b[0]);
    assign xf_read_use = xf_rd_en && (xf_half_q[0] == b[0]);
    assign out_use = out_rd_en && (out_rd_bank == b[0]);
    assign xf_write_use = xf_wr_en && (xf_half_q[0] == b[0]);

    assign a_en = map_use || xf_read_use;
    assign a_write = map_use;
    assign b_en = out_use || xf_write_use;
    assign b_write = xf_write_use;

    smap_sram_2p #(
      .OWN_CAPTURE (1'b0)
    ) u_sram (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .test_mode    (test_mode),
      .a_en         (a_en),
      .a_write      (a_write),
      .a_addr       (xf_read_use ? xf_rd_addr : map_wr_addr),
      .a_wdata      (map_wr_data),
      .a_rdata      (a_rdata[b]),
      .a_rdata_q    (port_a_q[b]),
      .b_en         (b_en),
      .b_write      (b_write),
      .b_addr       (xf_write_use ? xf_wr_addr : out_rd_addr),
      .b_wdata      (xf_wr_data),
      .b_rdata      (b_rdata[b]),
      .b_rdata_q    (port_b_q[b]),
      .bist_clear   (bist_clear),
      .bist_enable  (bist_enable),
      .bist_op_a    (bist_op_a),
      .bist_op_b    (bist_op_b),
      .bist_write   (bist_write),
      .bist_address (bist_address),
      .bist_even    (bist_even),
      .bist_odd     (bist_odd),
      .bist_read_a  (bist_read_a),
      .bist_read_b  (bist_read_b),
      .bist_check_a (bist_check_a),
      .bist_check_b (bist_check_b),
      .bist_expected_even (bist_expected_even),
      .bist_expected_odd  (bist_expected_odd),
      .bist_fail    (bist_fail[2 + b])
    );

    // port reads of the previous cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_read_d1[b] <= 1'b0;
        b_read_d1[b] <= 1'b0;
      end else begin
        a_read_d1[b] <= a_en && !a_write;
        b_read_d1[b] <= b_en && !b_write;
      end
    end

    // one user per port
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(map_use && xf_read_use));
        assert (!(out_use && xf_write_use));
      end
    end
  end

  // Port output registers, one gate a port for both banks. A bank that was
  // not read reloads the word that its macro output still holds. The
  // self-test compares its reads from these registers too.
  smap_clock_gate u_gate_port_a (
    .clk         (clk),
    .enable      (|a_read_d1 || bist_read_a),
    .test_enable (scan_en),
    .gated_clk   (port_a_clk)
  );

  smap_clock_gate u_gate_port_b (
    .clk         (clk),
    .enable      (|b_read_d1 || bist_read_b),
    .test_enable (scan_en),
    .gated_clk   (port_b_clk)
  );

  always_ff @(posedge port_a_clk) begin
    port_a_q[0] <= a_rdata[0];
    port_a_q[1] <= a_rdata[1];
  end

  always_ff @(posedge port_b_clk) begin
    port_b_q[0] <= b_rdata[0];
    port_b_q[1] <= b_rdata[1];
  end

endmodule
