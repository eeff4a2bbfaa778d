// Mudminnow-SMAP top level: ports, stream banks, broadcast control and four chains
module smap (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         pt_valid,
  output logic         pt_ready,
  input  logic [31:0]  pt_data,

  input  logic         mat_valid,
  output logic         mat_ready,
  input  logic [63:0]  mat_data,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         smp0_valid,
  output logic         smp1_valid,
  output logic         smp2_valid,
  output logic         smp3_valid,
  output logic [23:0]  smp0_data,
  output logic [23:0]  smp1_data,
  output logic [23:0]  smp2_data,
  output logic [23:0]  smp3_data,

  input  logic [103:0] rxf_in,
  output logic [103:0] rxf_out,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out
);

  // resets
  logic        core_sync_n;
  logic        core_rst_n;
  logic [3:0]  chain_rst_n;
  logic        apb_rst_n;

  // register file
  logic        acc_valid;
  logic        acc_write;
  logic [9:0]  acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        acc_err;
  logic        ctrl_gf;
  logic        ctrl_bw40;
  logic        ctrl_sgi;
  logic [1:0]  ctrl_nsts_m1;
  logic [3:0]  ctrl_chain_off;
  logic [27:0] ht_csd;
  logic [15:0] leg_csd;
  logic [9:0]  mat_size;
  logic        inc_drop;
  logic        inc_under;
  logic        inc_short;
  logic        inc_nomat;
  logic        inc_pkt;

  // packet
  logic        start_take;
  logic [11:0] start_symbols;
  logic        packet_open;
  logic        packet_close;
  logic [21:0] now;
  logic        pkt_gf;
  logic        pkt_bw40;
  logic        pkt_sgi;
  logic [1:0]  pkt_nsts_m1;
  logic [3:0]  pkt_chain_off;
  logic [11:0] pkt_symbols;
  logic [27:0] pkt_ht_csd;
  logic [15:0] pkt_leg_csd;

  // broadcast control
  logic        bc_go;
  logic [1:0]  field_kind;
  logic        field_legacy;
  logic        field_first_mapped;
  logic [1:0]  field_half;
  logic [1:0]  field_ltf;
  logic [9:0]  progress0;
  logic [9:0]  progress1;
  logic        map_first;
  logic        swap_now;
  logic        matrix_valid;
  logic        swap_pending;
  logic        active_copy;
  logic        set_open;

  // memory self-test
  logic        bist_hold;
  logic        bist_accept;
  logic        bist_start;
  logic        bist_command;
  logic        bist_busy;
  logic        bist_top_done;
  logic [3:0]  bist_top_fail;
  logic        bist_clear;
  logic        bist_enable;
  logic        bist_op_a;
  logic        bist_op_b;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_even;
  logic        bist_odd;
  logic        bist_read_a;
  logic        bist_read_b;
  logic        bist_check_a;
  logic        bist_check_b;
  logic        bist_expected_even;
  logic        bist_expected_odd;
  logic        ch_bist_start [4];
  logic        ch_bist_done [4];
  logic [3:0]  ch_bist_fail [4];
  logic [3:0]  br_bist_done;
  logic [15:0] br_bist_fail;

  // stream banks
  logic [3:0]  bank_write;
  logic [7:0]  bank_write_addr;
  logic [31:0] bank_wdata;
  logic [3:0]  bank_read;
  logic [7:0]  bank_read_addr;
  logic [31:0] bank_rdata [4];

  // chain commands, top register stage
  logic        bc_valid;
  logic [23:0] bc_point;
  logic [6:0]  bc_bin;
  logic [1:0]  bc_stream;
  logic        bc_last;
  logic        bc_map_start;
  logic [1:0]  bc_map_half;
  logic [1:0]  bc_map_mode;
  logic        bc_xf_start;
  logic [1:0]  bc_xf_half;
  logic        bc_xf_size;
  logic        bc_rd_start;
  logic [1:0]  bc_rd_half;
  logic        bc_rd_size;
  logic [7:0]  bc_rd_count;
  logic [6:0]  bc_rd_offset;
  logic        bc_rd_legacy;
  logic [3:0]  mw_valid;
  logic [7:0]  mw_addr;
  logic [47:0] mw_data;
  logic        mw_swap;

  // chain ports, after the branch registers
  logic        ch_bc_valid [4];
  logic [23:0] ch_bc_point [4];
  logic [6:0]  ch_bc_bin [4];
  logic [1:0]  ch_bc_stream [4];
  logic        ch_bc_last [4];
  logic        ch_bc_map_start [4];
  logic [1:0]  ch_bc_map_half [4];
  logic [1:0]  ch_bc_map_mode [4];
  logic        ch_bc_xf_start [4];
  logic [1:0]  ch_bc_xf_half [4];
  logic        ch_bc_xf_size [4];
  logic        ch_bc_rd_start [4];
  logic [1:0]  ch_bc_rd_half [4];
  logic        ch_bc_rd_size [4];
  logic [7:0]  ch_bc_rd_count [4];
  logic [6:0]  ch_bc_rd_offset [4];
  logic        ch_bc_rd_legacy [4];
  logic        ch_mw_valid [4];
  logic [7:0]  ch_mw_addr [4];
  logic [47:0] ch_mw_data [4];
  logic        ch_mw_swap [4];
  logic [3:0]  ch_cfg_lcs [4];

  logic [103:0] rxf_west;
  logic [103:0] ft [5];
  logic [3:0]   scan [5];

  // reset structure
  smap_reset_sync u_core_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_sync_n)
  );

  smap_reset_branch u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  smap_reset_branch u_chain_reset0 (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (chain_rst_n[0])
  );

  smap_reset_branch u_chain_reset1 (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (chain_rst_n[1])
  );

  smap_reset_branch u_chain_reset2 (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (chain_rst_n[2])
  );

  smap_reset_branch u_chain_reset3 (
    .clk       (clk),
    .rst_in_n  (core_sync_n),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_out_n (chain_rst_n[3])
  );

  smap_reset_sync u_apb_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n)
  );

  // registers
  smap_apb u_apb (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .acc_valid   (acc_valid),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_rdata   (acc_rdata),
    .acc_err     (acc_err)
  );

  smap_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .acc_valid       (acc_valid),
    .acc_write       (acc_write),
    .acc_addr        (acc_addr),
    .acc_wdata       (acc_wdata),
    .acc_rdata       (acc_rdata),
    .acc_err         (acc_err),
    .ctrl_gf         (ctrl_gf),
    .ctrl_bw40       (ctrl_bw40),
    .ctrl_sgi        (ctrl_sgi),
    .ctrl_nsts_m1    (ctrl_nsts_m1),
    .ctrl_chain_off  (ctrl_chain_off),
    .ht_csd          (ht_csd),
    .leg_csd         (leg_csd),
    .mat_size        (mat_size),
    .st_packet_open  (packet_open),
    .st_matrix_valid (matrix_valid),
    .st_swap_pending (swap_pending),
    .st_active_copy  (active_copy),
    .st_set_open     (set_open),
    .inc_drop        (inc_drop),
    .inc_under       (inc_under),
    .inc_short       (inc_short),
    .inc_nomat       (inc_nomat),
    .inc_pkt         (inc_pkt),
    .bist_hold       (bist_hold),
    .bist_accept     (bist_accept),
    .bist_start      (bist_start),
    .bist_command    (bist_command),
    .bist_busy       (bist_busy),
    .bist_top_done   (bist_top_done),
    .bist_top_fail   (bist_top_fail),
    .bist_chain_done (br_bist_done),
    .bist_chain_fail (br_bist_fail)
  );

  // point port and stream banks
  smap_point_port u_point_port (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .pt_valid      (pt_valid),
    .pt_ready      (pt_ready),
    .pt_data       (pt_data),
    .packet_open   (packet_open),
    .packet_close  (packet_close),
    .now           (now),
    .gf            (pkt_gf),
    .bw40          (pkt_bw40),
    .sgi           (pkt_sgi),
    .nsts_m1       (pkt_nsts_m1),
    .symbols       (pkt_symbols),
    .start_take    (start_take),
    .start_symbols (start_symbols),
    .bank_write    (bank_write),
    .bank_addr     (bank_write_addr),
    .bank_wdata    (bank_wdata),
    .progress0     (progress0),
    .progress1     (progress1),
    .inc_drop      (inc_drop),
    .bist_hold     (bist_hold)
  );

  smap_sram_2p u_bank0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .a_en         (bank_write[0]),
    .a_write      (1'b1),
    .a_addr       (bank_write_addr),
    .a_wdata      (bank_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_rdata      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .a_rdata_q    (32'd0),
    .b_en         (bank_read[0]),
    .b_write      (1'b0),
    .b_addr       (bank_read_addr),
    .b_wdata      (32'd0),
    .b_rdata      (bank_rdata[0]),
    .b_rdata_q    (32'd0),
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
    .bist_fail    (bist_top_fail[0])
  );

  smap_sram_2p u_bank1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .a_en         (bank_write[1]),
    .a_write      (1'b1),
    .a_addr       (bank_write_addr),
    .a_wdata      (bank_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_rdata      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .a_rdata_q    (32'd0),
    .b_en         (bank_read[1]),
    .b_write      (1'b0),
    .b_addr       (bank_read_addr),
    .b_wdata      (32'd0),
    .b_rdata      (bank_rdata[1]),
    .b_rdata_q    (32'd0),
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
    .bist_fail    (bist_top_fail[1])
  );

  smap_sram_2p u_bank2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .a_en         (bank_write[2]),
    .a_write      (1'b1),
    .a_addr       (bank_write_addr),
    .a_wdata      (bank_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_rdata      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .a_rdata_q    (32'd0),
    .b_en         (bank_read[2]),
    .b_write      (1'b0),
    .b_addr       (bank_read_addr),
    .b_wdata      (32'd0),
    .b_rdata      (bank_rdata[2]),
    .b_rdata_q    (32'd0),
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
    .bist_fail    (bist_top_fail[2])
  );

  smap_sram_2p u_bank3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .a_en         (bank_write[3]),
    .a_write      (1'b1),
    .a_addr       (bank_write_addr),
    .a_wdata      (bank_wdata),
    /* verilator lint_off PINCONNECTEMPTY */
    .a_rdata      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .a_rdata_q    (32'd0),
    .b_en         (bank_read[3]),
    .b_write      (1'b0),
    .b_addr       (bank_read_addr),
    .b_wdata      (32'd0),
    .b_rdata      (bank_rdata[3]),
    .b_rdata_q    (32'd0),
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
    .bist_fail    (bist_top_fail[3])
  );

  // memory self-test of the stream banks
  smap_bist u_bist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done         (bist_top_done),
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

  // slot grid
  smap_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .start_take         (start_take),
    .start_symbols      (start_symbols),
    .ctrl_gf            (ctrl_gf),
    .ctrl_bw40          (ctrl_bw40),
    .ctrl_sgi           (ctrl_sgi),
    .ctrl_nsts_m1       (ctrl_nsts_m1),
    .ctrl_chain_off     (ctrl_chain_off),
    .ht_csd             (ht_csd),
    .leg_csd            (leg_csd),
    .packet_open        (packet_open),
    .packet_close       (packet_close),
    .now                (now),
    .pkt_gf             (pkt_gf),
    .pkt_bw40           (pkt_bw40),
    .pkt_sgi            (pkt_sgi),
    .pkt_nsts_m1        (pkt_nsts_m1),
    .pkt_chain_off      (pkt_chain_off),
    .pkt_symbols        (pkt_symbols),
    .pkt_ht_csd         (pkt_ht_csd),
    .pkt_leg_csd        (pkt_leg_csd),
    .bc_go              (bc_go),
    .field_kind         (field_kind),
    .field_legacy       (field_legacy),
    .field_first_mapped (field_first_mapped),
    .field_half         (field_half),
    .field_ltf          (field_ltf),
    .bc_xf_start        (bc_xf_start),
    .bc_xf_half         (bc_xf_half),
    .bc_xf_size         (bc_xf_size),
    .bc_rd_start        (bc_rd_start),
    .bc_rd_half         (bc_rd_half),
    .bc_rd_size         (bc_rd_size),
    .bc_rd_count        (bc_rd_count),
    .bc_rd_offset       (bc_rd_offset),
    .bc_rd_legacy       (bc_rd_legacy),
    .inc_pkt            (inc_pkt)
  );

  smap_broadcast u_broadcast (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .packet_start       (start_take),
    .bw40               (pkt_bw40),
    .nsts_m1            (pkt_nsts_m1),
    .ht_csd             (pkt_ht_csd),
    .go                 (bc_go),
    .field_kind         (field_kind),
    .field_legacy       (field_legacy),
    .field_first_mapped (field_first_mapped),
    .field_half         (field_half),
    .field_ltf          (field_ltf),
    .progress0          (progress0),
    .progress1          (progress1),
    .bank_read          (bank_read),
    .bank_addr          (bank_read_addr),
    .bank_data0         (bank_rdata[0][23:0]),
    .bank_data1         (bank_rdata[1][23:0]),
    .bank_data2         (bank_rdata[2][23:0]),
    .bank_data3         (bank_rdata[3][23:0]),
    .matrix_valid       (matrix_valid),
    .swap_now           (swap_now),
    .map_first          (map_first),
    .bc_valid           (bc_valid),
    .bc_point           (bc_point),
    .bc_bin             (bc_bin),
    .bc_stream          (bc_stream),
    .bc_last            (bc_last),
    .bc_map_start       (bc_map_start),
    .bc_map_half        (bc_map_half),
    .bc_map_mode        (bc_map_mode),
    .inc_under          (inc_under),
    .inc_nomat          (inc_nomat)
  );

  smap_matrix_port u_matrix_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mat_valid    (mat_valid),
    .mat_ready    (mat_ready),
    .mat_data     (mat_data),
    .mat_size     (mat_size),
    .packet_open  (packet_open),
    .map_first    (map_first),
    .swap_now     (swap_now),
    .matrix_valid (matrix_valid),
    .swap_pending (swap_pending),
    .active_copy  (active_copy),
    .set_open     (set_open),
    .bist_hold    (bist_hold),
    .bist_accept  (bist_accept),
    .mw_valid     (mw_valid),
    .mw_addr      (mw_addr),
    .mw_data      (mw_data),
    .mw_swap      (mw_swap),
    .inc_short    (inc_short)
  );

  // branch registers above each chain
  smap_branch u_branch0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_bc_valid     (bc_valid),
    .in_bc_point     (bc_point),
    .in_bc_bin       (bc_bin),
    .in_bc_stream    (bc_stream),
    .in_bc_last      (bc_last),
    .in_bc_map_start (bc_map_start),
    .in_bc_map_half  (bc_map_half),
    .in_bc_map_mode  (bc_map_mode),
    .in_bc_xf_start  (bc_xf_start),
    .in_bc_xf_half   (bc_xf_half),
    .in_bc_xf_size   (bc_xf_size),
    .in_bc_rd_start  (bc_rd_start),
    .in_bc_rd_half   (bc_rd_half),
    .in_bc_rd_size   (bc_rd_size),
    .in_bc_rd_count  (bc_rd_count),
    .in_bc_rd_offset (bc_rd_offset),
    .in_bc_rd_legacy (bc_rd_legacy),
    .in_mw_valid     (mw_valid[0]),
    .in_mw_addr      (mw_addr),
    .in_mw_data      (mw_data),
    .in_mw_swap      (mw_swap),
    .in_cfg_lcs      (pkt_leg_csd[3:0]),
    .chain_off       (pkt_chain_off[0]),
    .in_bist_start   (bist_command),
    .bist_busy       (bist_busy),
    .bc_valid        (ch_bc_valid[0]),
    .bc_point        (ch_bc_point[0]),
    .bc_bin          (ch_bc_bin[0]),
    .bc_stream       (ch_bc_stream[0]),
    .bc_last         (ch_bc_last[0]),
    .bc_map_start    (ch_bc_map_start[0]),
    .bc_map_half     (ch_bc_map_half[0]),
    .bc_map_mode     (ch_bc_map_mode[0]),
    .bc_xf_start     (ch_bc_xf_start[0]),
    .bc_xf_half      (ch_bc_xf_half[0]),
    .bc_xf_size      (ch_bc_xf_size[0]),
    .bc_rd_start     (ch_bc_rd_start[0]),
    .bc_rd_half      (ch_bc_rd_half[0]),
    .bc_rd_size      (ch_bc_rd_size[0]),
    .bc_rd_count     (ch_bc_rd_count[0]),
    .bc_rd_offset    (ch_bc_rd_offset[0]),
    .bc_rd_legacy    (ch_bc_rd_legacy[0]),
    .mw_valid        (ch_mw_valid[0]),
    .mw_addr         (ch_mw_addr[0]),
    .mw_data         (ch_mw_data[0]),
    .mw_swap         (ch_mw_swap[0]),
    .cfg_lcs         (ch_cfg_lcs[0]),
    .bist_start      (ch_bist_start[0]),
    .in_bist_done    (ch_bist_done[0]),
    .in_bist_fail    (ch_bist_fail[0]),
    .bist_done       (br_bist_done[0]),
    .bist_fail       (br_bist_fail[0 +: 4])
  );

  smap_branch u_branch1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_bc_valid     (bc_valid),
    .in_bc_point     (bc_point),
    .in_bc_bin       (bc_bin),
    .in_bc_stream    (bc_stream),
    .in_bc_last      (bc_last),
    .in_bc_map_start (bc_map_start),
    .in_bc_map_half  (bc_map_half),
    .in_bc_map_mode  (bc_map_mode),
    .in_bc_xf_start  (bc_xf_start),
    .in_bc_xf_half   (bc_xf_half),
    .in_bc_xf_size   (bc_xf_size),
    .in_bc_rd_start  (bc_rd_start),
    .in_bc_rd_half   (bc_rd_half),
    .in_bc_rd_size   (bc_rd_size),
    .in_bc_rd_count  (bc_rd_count),
    .in_bc_rd_offset (bc_rd_offset),
    .in_bc_rd_legacy (bc_rd_legacy),
    .in_mw_valid     (mw_valid[1]),
    .in_mw_addr      (mw_addr),
    .in_mw_data      (mw_data),
    .in_mw_swap      (mw_swap),
    .in_cfg_lcs      (pkt_leg_csd[7:4]),
    .chain_off       (pkt_chain_off[1]),
    .in_bist_start   (bist_command),
    .bist_busy       (bist_busy),
    .bc_valid        (ch_bc_valid[1]),
    .bc_point        (ch_bc_point[1]),
    .bc_bin          (ch_bc_bin[1]),
    .bc_stream       (ch_bc_stream[1]),
    .bc_last         (ch_bc_last[1]),
    .bc_map_start    (ch_bc_map_start[1]),
    .bc_map_half     (ch_bc_map_half[1]),
    .bc_map_mode     (ch_bc_map_mode[1]),
    .bc_xf_start     (ch_bc_xf_start[1]),
    .bc_xf_half      (ch_bc_xf_half[1]),
    .bc_xf_size      (ch_bc_xf_size[1]),
    .bc_rd_start     (ch_bc_rd_start[1]),
    .bc_rd_half      (ch_bc_rd_half[1]),
    .bc_rd_size      (ch_bc_rd_size[1]),
    .bc_rd_count     (ch_bc_rd_count[1]),
    .bc_rd_offset    (ch_bc_rd_offset[1]),
    .bc_rd_legacy    (ch_bc_rd_legacy[1]),
    .mw_valid        (ch_mw_valid[1]),
    .mw_addr         (ch_mw_addr[1]),
    .mw_data         (ch_mw_data[1]),
    .mw_swap         (ch_mw_swap[1]),
    .cfg_lcs         (ch_cfg_lcs[1]),
    .bist_start      (ch_bist_start[1]),
    .in_bist_done    (ch_bist_done[1]),
    .in_bist_fail    (ch_bist_fail[1]),
    .bist_done       (br_bist_done[1]),
    .bist_fail       (br_bist_fail[4 +: 4])
  );

  smap_branch u_branch2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_bc_valid     (bc_valid),
    .in_bc_point     (bc_point),
    .in_bc_bin       (bc_bin),
    .in_bc_stream    (bc_stream),
    .in_bc_last      (bc_last),
    .in_bc_map_start (bc_map_start),
    .in_bc_map_half  (bc_map_half),
    .in_bc_map_mode  (bc_map_mode),
    .in_bc_xf_start  (bc_xf_start),
    .in_bc_xf_half   (bc_xf_half),
    .in_bc_xf_size   (bc_xf_size),
    .in_bc_rd_start  (bc_rd_start),
    .in_bc_rd_half   (bc_rd_half),
    .in_bc_rd_size   (bc_rd_size),
    .in_bc_rd_count  (bc_rd_count),
    .in_bc_rd_offset (bc_rd_offset),
    .in_bc_rd_legacy (bc_rd_legacy),
    .in_mw_valid     (mw_valid[2]),
    .in_mw_addr      (mw_addr),
    .in_mw_data      (mw_data),
    .in_mw_swap      (mw_swap),
    .in_cfg_lcs      (pkt_leg_csd[11:8]),
    .chain_off       (pkt_chain_off[2]),
    .in_bist_start   (bist_command),
    .bist_busy       (bist_busy),
    .bc_valid        (ch_bc_valid[2]),
    .bc_point        (ch_bc_point[2]),
    .bc_bin          (ch_bc_bin[2]),
    .bc_stream       (ch_bc_stream[2]),
    .bc_last         (ch_bc_last[2]),
    .bc_map_start    (ch_bc_map_start[2]),
    .bc_map_half     (ch_bc_map_half[2]),
    .bc_map_mode     (ch_bc_map_mode[2]),
    .bc_xf_start     (ch_bc_xf_start[2]),
    .bc_xf_half      (ch_bc_xf_half[2]),
    .bc_xf_size      (ch_bc_xf_size[2]),
    .bc_rd_start     (ch_bc_rd_start[2]),
    .bc_rd_half      (ch_bc_rd_half[2]),
    .bc_rd_size      (ch_bc_rd_size[2]),
    .bc_rd_count     (ch_bc_rd_count[2]),
    .bc_rd_offset    (ch_bc_rd_offset[2]),
    .bc_rd_legacy    (ch_bc_rd_legacy[2]),
    .mw_valid        (ch_mw_valid[2]),
    .mw_addr         (ch_mw_addr[2]),
    .mw_data         (ch_mw_data[2]),
    .mw_swap         (ch_mw_swap[2]),
    .cfg_lcs         (ch_cfg_lcs[2]),
    .bist_start      (ch_bist_start[2]),
    .in_bist_done    (ch_bist_done[2]),
    .in_bist_fail    (ch_bist_fail[2]),
    .bist_done       (br_bist_done[2]),
    .bist_fail       (br_bist_fail[8 +: 4])
  );

  smap_branch u_branch3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_bc_valid     (bc_valid),
    .in_bc_point     (bc_point),
    .in_bc_bin       (bc_bin),
    .in_bc_stream    (bc_stream),
    .in_bc_last      (bc_last),
    .in_bc_map_start (bc_map_start),
    .in_bc_map_half  (bc_map_half),
    .in_bc_map_mode  (bc_map_mode),
    .in_bc_xf_start  (bc_xf_start),
    .in_bc_xf_half   (bc_xf_half),
    .in_bc_xf_size   (bc_xf_size),
    .in_bc_rd_start  (bc_rd_start),
    .in_bc_rd_half   (bc_rd_half),
    .in_bc_rd_size   (bc_rd_size),
    .in_bc_rd_count  (bc_rd_count),
    .in_bc_rd_offset (bc_rd_offset),
    .in_bc_rd_legacy (bc_rd_legacy),
    .in_mw_valid     (mw_valid[3]),
    .in_mw_addr      (mw_addr),
    .in_mw_data      (mw_data),
    .in_mw_swap      (mw_swap),
    .in_cfg_lcs      (pkt_leg_csd[15:12]),
    .chain_off       (pkt_chain_off[3]),
    .in_bist_start   (bist_command),
    .bist_busy       (bist_busy),
    .bc_valid        (ch_bc_valid[3]),
    .bc_point        (ch_bc_point[3]),
    .bc_bin          (ch_bc_bin[3]),
    .bc_stream       (ch_bc_stream[3]),
    .bc_last         (ch_bc_last[3]),
    .bc_map_start    (ch_bc_map_start[3]),
    .bc_map_half     (ch_bc_map_half[3]),
    .bc_map_mode     (ch_bc_map_mode[3]),
    .bc_xf_start     (ch_bc_xf_start[3]),
    .bc_xf_half      (ch_bc_xf_half[3]),
    .bc_xf_size      (ch_bc_xf_size[3]),
    .bc_rd_start     (ch_bc_rd_start[3]),
    .bc_rd_half      (ch_bc_rd_half[3]),
    .bc_rd_size      (ch_bc_rd_size[3]),
    .bc_rd_count     (ch_bc_rd_count[3]),
    .bc_rd_offset    (ch_bc_rd_offset[3]),
    .bc_rd_legacy    (ch_bc_rd_legacy[3]),
    .mw_valid        (ch_mw_valid[3]),
    .mw_addr         (ch_mw_addr[3]),
    .mw_data         (ch_mw_data[3]),
    .mw_swap         (ch_mw_swap[3]),
    .cfg_lcs         (ch_cfg_lcs[3]),
    .bist_start      (ch_bist_start[3]),
    .in_bist_done    (ch_bist_done[3]),
    .in_bist_fail    (ch_bist_fail[3]),
    .bist_done       (br_bist_done[3]),
    .bist_fail       (br_bist_fail[12 +: 4])
  );

  // receive feedthrough, west edge register
  always_ff @(posedge clk) begin
    rxf_west <= rxf_in;
  end

  assign ft[0] = rxf_west;
  assign scan[0] = scan_in[3:0];

  smap_chain u_chain0 (
    .clk          (clk),
    .rst_n        (chain_rst_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan[0]),
    .scan_out     (scan[1]),
    .bc_valid     (ch_bc_valid[0]),
    .bc_point     (ch_bc_point[0]),
    .bc_bin       (ch_bc_bin[0]),
    .bc_stream    (ch_bc_stream[0]),
    .bc_last      (ch_bc_last[0]),
    .bc_map_start (ch_bc_map_start[0]),
    .bc_map_half  (ch_bc_map_half[0]),
    .bc_map_mode  (ch_bc_map_mode[0]),
    .bc_xf_start  (ch_bc_xf_start[0]),
    .bc_xf_half   (ch_bc_xf_half[0]),
    .bc_xf_size   (ch_bc_xf_size[0]),
    .bc_rd_start  (ch_bc_rd_start[0]),
    .bc_rd_half   (ch_bc_rd_half[0]),
    .bc_rd_size   (ch_bc_rd_size[0]),
    .bc_rd_count  (ch_bc_rd_count[0]),
    .bc_rd_offset (ch_bc_rd_offset[0]),
    .bc_rd_legacy (ch_bc_rd_legacy[0]),
    .mw_valid     (ch_mw_valid[0]),
    .mw_addr      (ch_mw_addr[0]),
    .mw_data      (ch_mw_data[0]),
    .mw_swap      (ch_mw_swap[0]),
    .cfg_lcs      (ch_cfg_lcs[0]),
    .smp_valid    (smp0_valid),
    .smp_data     (smp0_data),
    .ft_in        (ft[0]),
    .ft_out       (ft[1]),
    .bist_start   (ch_bist_start[0]),
    .bist_done    (ch_bist_done[0]),
    .bist_fail    (ch_bist_fail[0])
  );

  smap_chain u_chain1 (
    .clk          (clk),
    .rst_n        (chain_rst_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan[1]),
    .scan_out     (scan[2]),
    .bc_valid     (ch_bc_valid[1]),
    .bc_point     (ch_bc_point[1]),
    .bc_bin       (ch_bc_bin[1]),
    .bc_stream    (ch_bc_stream[1]),
    .bc_last      (ch_bc_last[1]),
    .bc_map_start (ch_bc_map_start[1]),
    .bc_map_half  (ch_bc_map_half[1]),
    .bc_map_mode  (ch_bc_map_mode[1]),
    .bc_xf_start  (ch_bc_xf_start[1]),
    .bc_xf_half   (ch_bc_xf_half[1]),
    .bc_xf_size   (ch_bc_xf_size[1]),
    .bc_rd_start  (ch_bc_rd_start[1]),
    .bc_rd_half   (ch_bc_rd_half[1]),
    .bc_rd_size   (ch_bc_rd_size[1]),
    .bc_rd_count  (ch_bc_rd_count[1]),
    .bc_rd_offset (ch_bc_rd_offset[1]),
    .bc_rd_legacy (ch_bc_rd_legacy[1]),
    .mw_valid     (ch_mw_valid[1]),
    .mw_addr      (ch_mw_addr[1]),
    .mw_data      (ch_mw_data[1]),
    .mw_swap      (ch_mw_swap[1]),
    .cfg_lcs      (ch_cfg_lcs[1]),
    .smp_valid    (smp1_valid),
    .smp_data     (smp1_data),
    .ft_in        (ft[1]),
    .ft_out       (ft[2]),
    .bist_start   (ch_bist_start[1]),
    .bist_done    (ch_bist_done[1]),
    .bist_fail    (ch_bist_fail[1])
  );

  smap_chain u_chain2 (
    .clk          (clk),
    .rst_n        (chain_rst_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan[2]),
    .scan_out     (scan[3]),
    .bc_valid     (ch_bc_valid[2]),
    .bc_point     (ch_bc_point[2]),
    .bc_bin       (ch_bc_bin[2]),
    .bc_stream    (ch_bc_stream[2]),
    .bc_last      (ch_bc_last[2]),
    .bc_map_start (ch_bc_map_start[2]),
    .bc_map_half  (ch_bc_map_half[2]),
    .bc_map_mode  (ch_bc_map_mode[2]),
    .bc_xf_start  (ch_bc_xf_start[2]),
    .bc_xf_half   (ch_bc_xf_half[2]),
    .bc_xf_size   (ch_bc_xf_size[2]),
    .bc_rd_start  (ch_bc_rd_start[2]),
    .bc_rd_half   (ch_bc_rd_half[2]),
    .bc_rd_size   (ch_bc_rd_size[2]),
    .bc_rd_count  (ch_bc_rd_count[2]),
    .bc_rd_offset (ch_bc_rd_offset[2]),
    .bc_rd_legacy (ch_bc_rd_legacy[2]),
    .mw_valid     (ch_mw_valid[2]),
    .mw_addr      (ch_mw_addr[2]),
    .mw_data      (ch_mw_data[2]),
    .mw_swap      (ch_mw_swap[2]),
    .cfg_lcs      (ch_cfg_lcs[2]),
    .smp_valid    (smp2_valid),
    .smp_data     (smp2_data),
    .ft_in        (ft[2]),
    .ft_out       (ft[3]),
    .bist_start   (ch_bist_start[2]),
    .bist_done    (ch_bist_done[2]),
    .bist_fail    (ch_bist_fail[2])
  );

  smap_chain u_chain3 (
    .clk          (clk),
    .rst_n        (chain_rst_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan[3]),
    .scan_out     (scan[4]),
    .bc_valid     (ch_bc_valid[3]),
    .bc_point     (ch_bc_point[3]),
    .bc_bin       (ch_bc_bin[3]),
    .bc_stream    (ch_bc_stream[3]),
    .bc_last      (ch_bc_last[3]),
    .bc_map_start (ch_bc_map_start[3]),
    .bc_map_half  (ch_bc_map_half[3]),
    .bc_map_mode  (ch_bc_map_mode[3]),
    .bc_xf_start  (ch_bc_xf_start[3]),
    .bc_xf_half   (ch_bc_xf_half[3]),
    .bc_xf_size   (ch_bc_xf_size[3]),
    .bc_rd_start  (ch_bc_rd_start[3]),
    .bc_rd_half   (ch_bc_rd_half[3]),
    .bc_rd_size   (ch_bc_rd_size[3]),
    .bc_rd_count  (ch_bc_rd_count[3]),
    .bc_rd_offset (ch_bc_rd_offset[3]),
    .bc_rd_legacy (ch_bc_rd_legacy[3]),
    .mw_valid     (ch_mw_valid[3]),
    .mw_addr      (ch_mw_addr[3]),
    .mw_data      (ch_mw_data[3]),
    .mw_swap      (ch_mw_swap[3]),
    .cfg_lcs      (ch_cfg_lcs[3]),
    .smp_valid    (smp3_valid),
    .smp_data     (smp3_data),
    .ft_in        (ft[3]),
    .ft_out       (ft[4]),
    .bist_start   (ch_bist_start[3]),
    .bist_done    (ch_bist_done[3]),
    .bist_fail    (ch_bist_fail[3])
  );

  // receive feedthrough, east edge register
  always_ff @(posedge clk) begin
    rxf_out <= ft[4];
  end

  assign scan_out = {1'b0, scan[4]};

endmodule
