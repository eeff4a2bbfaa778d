`timescale 1ns/1ps

// Top-level testbench of smap, checked against the case files
module smap_tb;

  // Design ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         pt_valid = 1'b0;
  logic         pt_ready;
  logic [31:0]  pt_data = '0;
  logic         mat_valid = 1'b0;
  logic         mat_ready;
  logic [63:0]  mat_data = '0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         smp0_valid, smp1_valid, smp2_valid, smp3_valid;
  logic [23:0]  smp0_data, smp1_data, smp2_data, smp3_data;
  logic [103:0] rxf_in = '0;
  logic [103:0] rxf_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  smap dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pt_valid    (pt_valid),
    .pt_ready    (pt_ready),
    .pt_data     (pt_data),
    .mat_valid   (mat_valid),
    .mat_ready   (mat_ready),
    .mat_data    (mat_data),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .smp0_valid  (smp0_valid),
    .smp1_valid  (smp1_valid),
    .smp2_valid  (smp2_valid),
    .smp3_valid  (smp3_valid),
    .smp0_data   (smp0_data),
    .smp1_data   (smp1_data),
    .smp2_data   (smp2_data),
    .smp3_data   (smp3_data),
    .rxf_in      (rxf_in),
    .rxf_out     (rxf_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Register map
  localparam bit [11:0] ADDR_ID        = 12'h000;
  localparam bit [11:0] ADDR_CTRL      = 12'h004;
  localparam bit [11:0] ADDR_HT_CSD    = 12'h008;
  localparam bit [11:0] ADDR_LEG_CSD   = 12'h00C;
  localparam bit [11:0] ADDR_MAT_SIZE  = 12'h010;
  localparam bit [11:0] ADDR_STATUS    = 12'h014;
  localparam bit [11:0] ADDR_DROP      = 12'h018;
  localparam bit [11:0] ADDR_UNDER     = 12'h01C;
  localparam bit [11:0] ADDR_SHORT     = 12'h020;
  localparam bit [11:0] ADDR_NOMAT     = 12'h024;
  localparam bit [11:0] ADDR_PKT       = 12'h028;
  localparam bit [11:0] ADDR_CNT_CLEAR = 12'h02C;
  localparam bit [11:0] ADDR_BIST_CTRL = 12'h030;
  localparam bit [11:0] ADDR_BIST_STAT = 12'h034;
  localparam bit [11:0] ADDR_BIST_FAIL = 12'h038;

  localparam bit [31:0] RESET_ID       = 32'h534D_0003;
  localparam bit [31:0] RESET_HT_CSD   = 32'h1808_1000;
  localparam bit [31:0] RESET_LEG_CSD  = 32'h0000_3210;
  localparam bit [31:0] RESET_MAT_SIZE = 32'h0000_0390;

  // Point sources
  localparam int SRC_GREEDY = 0;
  localparam int SRC_DUE    = 1;
  localparam int SRC_LATE   = 2;
  localparam int SRC_ERRORS = 3;
  localparam int SRC_STARVE = 4;

  // A complete set waiting for a packet to close swaps this many cycles after the last sample
  localparam int SWAP_AFTER_LAST_SAMPLE = 9;

  localparam int MAX_ERRORS = 12;

  // Self-test: ports low from c + 1 to c + 10,252 for a start performed in cycle c
  localparam int BIST_LOW_CYCLES = 10252;
  localparam bit [31:0] BIST_BUSY = 32'h1;
  localparam bit [31:0] BIST_DONE = 32'h2;
  localparam bit [31:0] BIST_PASS = 32'h4;
  localparam bit [31:0] BIST_REFUSED = 32'h8;

  // Run settings
  string  test_name = "workload";
  int     seed = 1;
  real    clk_period = 7.27;
  real    pclk_phase = 0.0;
  longint watchdog_cycles = 60000;
  longint test_start_cycle = 0;

  longint cycle = 0;

  int     errors = 0;
  bit     finished = 1'b0;
  int     notes = 0;

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void fail(string text);
    if (finished) return;
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, text);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endfunction

  function automatic void note(string text);
    if (finished || notes >= 20) return;
    notes++;
    $display("NOTE [cycle %0d] %s", cycle, text);
  endfunction

  // Random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ---------------------------------------------------------------------------
  // Case files

  // per packet
  string       pk_case[$];
  int          pk_number[$];
  bit   [31:0] pk_ctrl[$];
  bit   [31:0] pk_start[$];
  int          pk_reg_first[$];
  int          pk_reg_count[$];
  int          pk_mat_first[$];
  int          pk_mat_count[$];
  int          pk_pt_first[$];
  int          pk_pt_count[$];
  int          pk_smp_first[$];
  int          pk_smp_count[$];
  int          pk_field_first[$];
  int          pk_field_count[$];
  bit          pk_timeline_only[$];

  // flat lists
  bit   [11:0] reg_addr[$];
  bit   [31:0] reg_data[$];
  bit   [63:0] mat_word[$];
  bit   [31:0] pt_word[$];
  int          pt_open[$];
  int          pt_due[$];
  longint      pt_taken[$];
  int          smp_off[$];
  bit   [95:0] smp_val[$];
  bit   [95:0] alt_val[$];
  int          field_pt_first[$];
  int          field_size[$];
  int          field_open[$];

  task automatic load_case(input string name);
    int fd, n, p, number, offset, open_cycle, due;
    string line, word, path;
    bit [31:0] ctrl, data32, address;
    bit [63:0] data64;
    bit [23:0] c0, c1, c2, c3;
    int alt_off[$];
    bit [95:0] alt_tmp[$];
    bit in_packet;

    path = {"tests/cases/", name, ".txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      finish_run();
      return;
    end
    ctrl = 32'h0;
    in_packet = 1'b0;
    p = -1;
    while (!$feof(fd)) begin
      line = "";
      n = $fgets(line, fd);
      if (n == 0) break;
      n = $sscanf(line, "%s", word);
      if (n < 1 || word.len() == 0 || word.getc(0) == "#") continue;

      if (word == "packet") begin
        n = $sscanf(line, "packet %d", number);
        p = pk_case.size();
        pk_case.push_back(name);
        pk_number.push_back(number);
        pk_ctrl.push_back(ctrl);
        pk_start.push_back(32'h0);
        pk_reg_first.push_back(reg_addr.size());
        pk_reg_count.push_back(0);
        pk_mat_first.push_back(mat_word.size());
        pk_mat_count.push_back(0);
        pk_pt_first.push_back(pt_word.size());
        pk_pt_count.push_back(0);
        pk_smp_first.push_back(smp_off.size());
        pk_smp_count.push_back(0);
        pk_field_first.push_back(field_size.size());
        pk_field_count.push_back(0);
        pk_timeline_only.push_back(1'b0);
        alt_off.delete();
        alt_tmp.delete();
        in_packet = 1'b1;
      end else if (!in_packet) begin
        if (word != "end") fail($sformatf("case %s: line outside a packet: %s", name, line));
      end else if (word == "reg") begin
        n = $sscanf(line, "reg %h %h", address, data32);
        reg_addr.push_back(address[11:0]);
        reg_data.push_back(data32);
        pk_reg_count[p]++;
        if (address[11:0] == ADDR_CTRL) begin
          ctrl = data32;
          pk_ctrl[p] = data32;
        end
      end else if (word == "mat") begin
        n = $sscanf(line, "mat %h", data64);
        mat_word.push_back(data64);
        pk_mat_count[p]++;
      end else if (word == "start") begin
        n = $sscanf(line, "start %h", data32);
        pk_start[p] = data32;
      end else if (word == "pt") begin
        n = $sscanf(line, "pt %h %d %d", data32, open_cycle, due);
        if (data32[26]) begin
          field_pt_first.push_back(pt_word.size());
          field_size.push_back(0);
          field_open.push_back(open_cycle);
          pk_field_count[p]++;
        end
        if (field_size.size() > pk_field_first[p]) field_size[field_size.size() - 1]++;
        pt_word.push_back(data32);
        pt_open.push_back(open_cycle);
        pt_due.push_back(due);
        pt_taken.push_back(-1);
        pk_pt_count[p]++;
      end else if (word == "smp") begin
        n = $sscanf(line, "smp %d %h %h %h %h", offset, c0, c1, c2, c3);
        smp_off.push_back(offset);
        smp_val.push_back({c3, c2, c1, c0});
        alt_val.push_back({c3, c2, c1, c0});
        pk_smp_count[p]++;
      end else if (word == "alt") begin
        n = $sscanf(line, "alt %d %h %h %h %h", offset, c0, c1, c2, c3);
        alt_off.push_back(offset);
        alt_tmp.push_back({c3, c2, c1, c0});
      end else if (word == "endpacket") begin
        int j;
        j = 0;
        for (int i = pk_smp_first[p]; i < pk_smp_first[p] + pk_smp_count[p] && j < alt_off.size(); i++) begin
          if (smp_off[i] == alt_off[j]) begin
            alt_val[i] = alt_tmp[j];
            j++;
          end
        end
        if (j != alt_off.size())
          fail($sformatf("case %s packet %0d: %0d alt lines match no smp line", name, number, alt_off.size() - j));
        in_packet = 1'b0;
      end else if (word == "end") begin
        break;
      end else begin
        fail($sformatf("case %s: unknown line: %s", name, line));
      end
    end
    $fclose(fd);
    if (pk_case.size() == 0) fail($sformatf("case %s holds no packet", name));
    for (int q = 0; q < pk_case.size(); q++) check_case_timeline(q);
  endtask

  // ---------------------------------------------------------------------------
  // Packet timeline

  function automatic int stream_count(bit [31:0] ctrl);
    return int'(ctrl[5:4]) + 1;
  endfunction

  function automatic int ltf_count(bit [31:0] ctrl);
    int n;
    n = stream_count(ctrl);
    return (n == 1) ? 1 : (n == 2) ? 2 : 4;
  endfunction

  function automatic int tone_count(bit [31:0] ctrl);
    return ctrl[1] ? 114 : 56;
  endfunction

  function automatic int first_data_slot(bit [31:0] ctrl);
    return ctrl[0] ? 5 + ltf_count(ctrl) : 8 + ltf_count(ctrl);
  endfunction

  function automatic int slot_length(bit [31:0] ctrl, int s);
    return (s >= first_data_slot(ctrl) && ctrl[2]) ? 495 : 550;
  endfunction

  function automatic longint slot_start(bit [31:0] ctrl, int s);
    int first;
    first = first_data_slot(ctrl);
    if (s <= first) return 1100 + 550 * s;
    return 1100 + 550 * first + slot_length(ctrl, first) * (s - first);
  endfunction

  function automatic int slot_samples(bit [31:0] ctrl, int s);
    bit short_slot;
    short_slot = s >= first_data_slot(ctrl) && ctrl[2];
    if (ctrl[1]) return short_slot ? 144 : 160;
    return short_slot ? 72 : 80;
  endfunction

  function automatic int sample_delay(bit [31:0] ctrl, int m);
    return ctrl[1] ? (m * 55) / 16 : (m * 55) / 8;
  endfunction

  function automatic int signal_fields(bit [31:0] ctrl);
    return ctrl[0] ? 2 : 3;
  endfunction

  // first slot of point field f
  function automatic int field_slot(bit [31:0] ctrl, int f);
    if (f < signal_fields(ctrl)) return 4 + f;
    return first_data_slot(ctrl) + f - signal_fields(ctrl);
  endfunction

  // broadcast start R of the first mapped field, from t0
  function automatic longint first_mapped_read(bit [31:0] ctrl);
    int s;
    s = ctrl[0] ? 0 : 7;
    return slot_start(ctrl, s) - 18 - 550 - 20 - tone_count(ctrl) * stream_count(ctrl);
  endfunction

  // B of point field f
  function automatic int broadcast_length(bit [31:0] ctrl, int f);
    return (ctrl[0] || f >= signal_fields(ctrl)) ? tone_count(ctrl) * stream_count(ctrl) : tone_count(ctrl);
  endfunction

  // reads of one point of a signal field
  function automatic int signal_reads(bit [31:0] ctrl);
    return (ctrl[1] ? 2 : 1) * (ctrl[0] ? stream_count(ctrl) : 1);
  endfunction

  function automatic int mapped_fields(bit [31:0] ctrl, int symbols);
    return ctrl[0] ? 3 + ltf_count(ctrl) + symbols : 1 + ltf_count(ctrl) + symbols;
  endfunction

  // The case's sample cycles and point fields against the timeline
  function automatic void check_case_timeline(int p);
    bit [31:0] ctrl;
    int symbols, i, slots, expected_fields;
    ctrl = pk_ctrl[p];
    symbols = int'(pk_start[p][11:0]);
    slots = first_data_slot(ctrl) + symbols;
    i = pk_smp_first[p];
    for (int s = 0; s < slots; s++) begin
      for (int m = 0; m < slot_samples(ctrl, s); m++) begin
        if (i >= pk_smp_first[p] + pk_smp_count[p] || smp_off[i] != slot_start(ctrl, s) + sample_delay(ctrl, m)) begin
          note($sformatf("case %s packet %0d: sample %0d of slot %0d is not at offset %0d of the timeline",
                         pk_case[p], pk_number[p], m, s, slot_start(ctrl, s) + sample_delay(ctrl, m)));
          return;
        end
        i++;
      end
    end
    if (i != pk_smp_first[p] + pk_smp_count[p])
      note($sformatf("case %s packet %0d: %0d samples beyond the timeline", pk_case[p], pk_number[p],
                     pk_smp_first[p] + pk_smp_count[p] - i));
    expected_fields = signal_fields(ctrl) + symbols;
    if (pk_field_count[p] != expected_fields)
      note($sformatf("case %s packet %0d: %0d point fields, the timeline has %0d", pk_case[p], pk_number[p],
                     pk_field_count[p], expected_fields));
  endfunction

  // A packet of the bench's own, with sample cycles from the timeline and no expected values
  function automatic int add_timeline_packet(bit [31:0] ctrl, int symbols);
    int p;
    p = pk_case.size();
    pk_case.push_back("timeline");
    pk_number.push_back(p);
    pk_ctrl.push_back(ctrl);
    pk_start.push_back({2'b01, 18'h0, 12'(symbols)});
    pk_reg_first.push_back(reg_addr.size());
    pk_reg_count.push_back(0);
    pk_mat_first.push_back(mat_word.size());
    pk_mat_count.push_back(0);
    pk_pt_first.push_back(pt_word.size());
    pk_pt_count.push_back(0);
    pk_smp_first.push_back(smp_off.size());
    pk_field_first.push_back(field_size.size());
    pk_field_count.push_back(0);
    pk_timeline_only.push_back(1'b1);
    for (int s = 0; s < first_data_slot(ctrl) + symbols; s++)
      for (int m = 0; m < slot_samples(ctrl, s); m++) begin
        smp_off.push_back(int'(slot_start(ctrl, s)) + sample_delay(ctrl, m));
        smp_val.push_back('0);
        alt_val.push_back('0);
      end
    pk_smp_count.push_back(smp_off.size() - pk_smp_first[p]);
    return p;
  endfunction

  // Random points in port order for a packet of the bench's own, with no window or due cycle
  function automatic void add_timeline_points(int p);
    bit [31:0] ctrl;
    int size;
    ctrl = pk_ctrl[p];
    for (int f = 0; f < signal_fields(ctrl) + int'(pk_start[p][11:0]); f++) begin
      size = (f < signal_fields(ctrl)) ? 52 : tone_count(ctrl) * stream_count(ctrl);
      field_pt_first.push_back(pt_word.size());
      field_size.push_back(size);
      field_open.push_back(0);
      pk_field_count[p]++;
      for (int i = 0; i < size; i++) begin
        pt_word.push_back({5'b0, i == 0, 2'(i / tone_count(ctrl)), 24'(random32())} & 32'h07FF_FFFF);
        pt_open.push_back(0);
        pt_due.push_back(32'h7FFF_FFFF);
        pt_taken.push_back(-1);
        pk_pt_count[p]++;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks, feedthrough stimulus

  // A rising pclk edge is held back to this time, to place an APB setup phase in a chosen clk cycle
  realtime pclk_hold_until = 0.0;

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period / 2.0) clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever begin
          #10.0;
          if (!pclk && pclk_hold_until > $realtime) #(pclk_hold_until - $realtime);
          pclk = ~pclk;
        end
      end
      forever begin
        @(negedge clk);
        rxf_in = {random32(), random32(), random32(), random32()};
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Monitor on clk

  int     since_reset = 0;
  bit     outputs_live = 1'b0;
  int     rxf_seen = 0;
  logic [103:0] rxf_history [0:6];

  // transfers of the last cycle, for the sources
  bit     pt_took = 1'b0;
  longint pt_took_cycle = -1;
  bit     pt_junk = 1'b0;
  bit     mat_took = 1'b0;
  longint mat_took_cycle = -1;
  int     mat_tag = 0;

  // sample checks, one entry per packet in flight
  int     ck_packet[$];
  longint ck_t0[$];
  longint ck_read[$];
  bit     ck_data[$];
  bit     ck_alt[$];
  bit     ck_ready_model[$];
  longint ck_skip_from[$];
  longint ck_skip_to[$];
  int     ck_index = 0;
  longint last_sample_cycle = -1;
  int     packets_done = 0;
  int     packets_alt = 0;
  int     samples_checked = 0;

  // point port model of the packet being filled
  int     fill_field = 0;
  int     fill_count = 0;

  // matrix port model
  int     model_mat_size = 912;
  int     mat_count = 0;
  int     mat_size_taken = 912;
  bit     mat_pending = 1'b0;
  int     mat_pending_tag = 0;
  longint mat_swap_cycle = -1;
  bit     mat_wait_close = 1'b0;
  longint mat_last_word = -1;
  int     active_tag = -1;
  int     swaps = 0;
  int     sets_short = 0;

  function automatic bit packet_open(longint c);
    return ck_packet.size() > 0 && c > ck_t0[0];
  endfunction

  function automatic void core_reset_models();
    ck_packet.delete();
    ck_t0.delete();
    ck_read.delete();
    ck_data.delete();
    ck_alt.delete();
    ck_ready_model.delete();
    ck_skip_from.delete();
    ck_skip_to.delete();
    ck_index = 0;
    fill_field = 0;
    fill_count = 0;
    model_mat_size = 912;
    mat_count = 0;
    mat_pending = 1'b0;
    mat_swap_cycle = -1;
    mat_wait_close = 1'b0;
    active_tag = -1;
    swaps = 0;
    reset_register_model();
    bist_core_reset();
  endfunction

  function automatic void arm_check(int p, longint t0, bit data, bit ready_model);
    if (ck_packet.size() == 0) begin
      ck_index = 0;
    end
    ck_packet.push_back(p);
    ck_t0.push_back(t0);
    ck_read.push_back(t0 + first_mapped_read(pk_ctrl[p]));
    ck_data.push_back(data);
    ck_alt.push_back(1'b0);
    ck_ready_model.push_back(ready_model);
    ck_skip_from.push_back(-1);
    ck_skip_to.push_back(-1);
    fill_field = 0;
    fill_count = 0;

    // A swap that would fall inside the packet waits for its first mapped field instead.
    if (mat_pending && (mat_wait_close || mat_swap_cycle > t0)) begin
      mat_wait_close = 1'b0;
      mat_swap_cycle = t0 + first_mapped_read(pk_ctrl[p]);
    end
  endfunction

  function automatic void close_head(longint c);
    last_sample_cycle = c;
    packets_done++;
    if (mat_wait_close) begin
      mat_wait_close = 1'b0;
      mat_swap_cycle = c + SWAP_AFTER_LAST_SAMPLE;
    end
    void'(ck_packet.pop_front());
    void'(ck_t0.pop_front());
    void'(ck_read.pop_front());
    void'(ck_data.pop_front());
    void'(ck_alt.pop_front());
    void'(ck_ready_model.pop_front());
    void'(ck_skip_from.pop_front());
    void'(ck_skip_to.pop_front());
    ck_index = 0;
  endfunction

  // Chains that send the packet's samples, from CHAIN_OFF in its copy of CTRL
  function automatic bit [3:0] chains_on(int p);
    return ~pk_ctrl[p][11:8];
  endfunction

  function automatic bit [3:0] head_chains_on();
    return (ck_packet.size() > 0) ? chains_on(ck_packet[0]) : 4'hF;
  endfunction

  function automatic string hex24(bit [95:0] v, int chain);
    return $sformatf("%06h", v[chain * 24 +: 24]);
  endfunction

  function automatic void check_samples(longint c, bit [3:0] valid, bit [95:0] data);
    int p, i, last;
    longint offset;
    bit expected_here, use_alt;
    bit [95:0] want, other;
    string source, remark;

    if (ck_packet.size() == 0) begin
      if (valid != 4'h0) fail($sformatf("sample outside any packet: %06h %06h %06h %06h",
                                        data[23:0], data[47:24], data[71:48], data[95:72]));
      return;
    end
    p = ck_packet[0];
    i = pk_smp_first[p] + ck_index;
    last = pk_smp_first[p] + pk_smp_count[p];
    offset = c - ck_t0[0];
    expected_here = i < last && smp_off[i] == offset;
    if (!expected_here) begin
      if (valid != 4'h0)
        fail($sformatf("case %s packet %0d: unexpected sample at offset %0d (next expected at %0d)",
                       pk_case[p], pk_number[p], offset, (i < last) ? smp_off[i] : -1));
      return;
    end
    if (valid == 4'h0 && chains_on(p) != 4'h0) begin
      fail($sformatf("case %s packet %0d: missing sample at offset %0d", pk_case[p], pk_number[p], offset));
    end else if (valid != chains_on(p)) begin
      fail($sformatf("case %s packet %0d: smp_valid is %b at offset %0d, expected %b from CHAIN_OFF %h",
                     pk_case[p], pk_number[p], valid, offset, chains_on(p), pk_ctrl[p][11:8]));
    end else if (ck_data[0] && !(c >= ck_skip_from[0] && c < ck_skip_to[0])) begin
      use_alt = ck_alt[0];
      want = use_alt ? alt_val[i] : smp_val[i];
      other = use_alt ? smp_val[i] : alt_val[i];
      if (data != want) begin
        source = use_alt ? "alt" : "smp";
        remark = (data == other && want != other) ? ", which the other matrix gives" : "";
        for (int chain = 0; chain < 4; chain++)
          if (data[chain * 24 +: 24] != want[chain * 24 +: 24]) begin
            fail($sformatf("case %s packet %0d offset %0d chain %0d: expected %s (%s) got %s%s",
                           pk_case[p], pk_number[p], offset, chain, hex24(want, chain),
                           source, hex24(data, chain), remark));
            break;
          end
      end
      samples_checked++;
    end
    ck_index++;
    if (i + 1 == last) close_head(c);
  endfunction

  function automatic void check_point_port(longint c);
    int p, f;
    bit expected;
    // The core leaves reset on the third clk edge at the earliest, so both ports are low up to the fourth.
    if (since_reset <= 4) begin
      if (pt_ready !== 1'b0 && c >= 2 && (since_reset == 0 || !test_mode))
        fail("pt_ready high during reset or in the cycle after");
      return;
    end
    if (ports_held_low(c)) begin
      if (pt_ready !== 1'b0) fail(bist_low_text("pt_ready", c));
      return;
    end
    if (!packet_open(c)) begin
      if (pt_ready !== 1'b1) fail("pt_ready low while no packet is open");
      return;
    end
    if (!ck_ready_model[0]) return;
    p = ck_packet[0];
    f = fill_field;
    expected = f < pk_field_count[p] && c - ck_t0[0] >= field_open[pk_field_first[p] + f];
    if (pt_ready !== expected)
      fail($sformatf("case %s packet %0d: pt_ready is %b at offset %0d, expected %b (point field %0d, %0d points taken)",
                     pk_case[p], pk_number[p], pt_ready, c - ck_t0[0], expected, f, fill_count));
  endfunction

  function automatic void count_point(longint c);
    int p;
    if (!packet_open(c) || pt_junk) return;
    p = ck_packet[0];
    if (fill_field >= pk_field_count[p]) return;
    fill_count++;
    if (fill_count == field_size[pk_field_first[p] + fill_field]) begin
      fill_field++;
      fill_count = 0;
    end
  endfunction

  function automatic void check_matrix_port(longint c);
    bit expected;
    if (since_reset <= 4) begin
      if (mat_ready !== 1'b0 && c >= 2 && (since_reset == 0 || !test_mode))
        fail("mat_ready high during reset or in the cycle after");
      return;
    end
    if (since_reset >= 5) begin
      expected = !mat_pending && !ports_held_low(c);
      if (mat_ready !== expected)
        fail($sformatf("mat_ready is %b, expected %b (last word of the set at cycle %0d, swap expected at %0d)",
                       mat_ready, expected, mat_last_word, mat_swap_cycle));
    end

    if (mat_valid === 1'b1 && mat_ready === 1'b1) begin
      if (mat_count == 0) mat_size_taken = model_mat_size;
      mat_count++;
      if (mat_data[58]) begin
        mat_last_word = c;
        if (mat_count == mat_size_taken) begin
          mat_pending = 1'b1;
          mat_pending_tag = mat_tag;
          mat_wait_close = 1'b0;
          if (!packet_open(c)) mat_swap_cycle = c + 8;
          else if (c <= ck_read[0] - 8) mat_swap_cycle = ck_read[0];
          else begin
            mat_swap_cycle = -1;
            mat_wait_close = 1'b1;
          end
        end else begin
          sets_short++;
        end
        mat_count = 0;
      end
    end

    if (mat_pending && c == mat_swap_cycle) begin
      mat_pending = 1'b0;
      active_tag = mat_pending_tag;
      swaps++;
    end
  endfunction

  always @(posedge clk) begin : monitor
    longint c;
    bit [3:0] valid;
    bit [95:0] data;
    c = cycle;

    if (rst_n !== 1'b1) begin
      since_reset = 0;
      core_reset_models();
    end else if (since_reset < 1000) begin
      since_reset++;
    end

    valid = {smp3_valid === 1'b1, smp2_valid === 1'b1, smp1_valid === 1'b1, smp0_valid === 1'b1};
    data = {smp3_data, smp2_data, smp1_data, smp0_data};

    if (outputs_live) begin
      if ($isunknown({pt_ready, mat_ready, smp0_valid, smp1_valid, smp2_valid, smp3_valid,
                      smp0_data, smp1_data, smp2_data, smp3_data, scan_out}))
        fail("unknown value on an output of the core");
      if (valid != 4'h0 && valid != head_chains_on())
        fail($sformatf("chains disagree on smp_valid: %b, chains on %b", valid, head_chains_on()));
      for (int chain = 0; chain < 4; chain++)
        if (!valid[chain] && data[chain * 24 +: 24] !== 24'h0)
          fail($sformatf("smp%0d_data is %h while smp%0d_valid is low", chain, data[chain * 24 +: 24], chain));
    end

    for (int k = 6; k > 0; k--) rxf_history[k] = rxf_history[k - 1];
    rxf_history[0] = rxf_in;
    if (rxf_seen < 7) rxf_seen++;
    else if (rxf_out !== rxf_history[6]) fail("rxf_out is not rxf_in of six cycles before");

    if (since_reset <= 3 && valid != 4'h0 && c >= 2 && (since_reset == 0 || !test_mode)) fail("smp_valid high during reset or in the cycle after");

    bist_decide(c);
    bist_watch_ports(c);
    check_matrix_port(c);

    if (ck_packet.size() > 0 && c == ck_read[0]) begin
      ck_alt[0] = active_tag == 1;
      if (active_tag == 1) packets_alt++;
    end

    check_point_port(c);
    pt_took = pt_valid === 1'b1 && pt_ready === 1'b1;
    if (pt_took) begin
      pt_took_cycle = c;
      count_point(c);
    end
    mat_took = mat_valid === 1'b1 && mat_ready === 1'b1;
    if (mat_took) mat_took_cycle = c;

    if (outputs_live) check_samples(c, valid, data);

    if (c - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", c - test_start_cycle));
      finish_run();
    end
    last_clk_rise = $realtime;
    cycle = c + 1;
  end

  // ---------------------------------------------------------------------------
  // Self-test model

  // windows in which both ports are held low, from a start request
  longint low_from[$];
  longint low_to[$];

  // BIST_STATUS and BIST_FAIL from a cycle on, in time order
  longint status_from[$];
  bit [31:0] status_value[$];
  bit [19:0] status_fail[$];

  // request performed in cycle bist_request, decided in the cycle after it
  longint bist_request = -1;
  bit     bist_calibrating = 1'b0;
  longint bist_calibrate_from = -1;
  int     bist_outcome = 0;
  longint bist_started = -1;
  longint bist_done_cycle = -1;
  int     bist_starts = 0;
  int     write_offset = -1;

  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_ACCEPTED = 1;
  localparam int OUTCOME_REFUSED = 2;
  localparam int OUTCOME_IGNORED = 3;

  // measured length of the last low run of pt_ready while no packet was open
  longint pt_low_since = -1;
  longint pt_low_length = 0;
  longint mat_low_since = -1;
  longint mat_low_length = 0;

  function automatic bit ports_held_low(longint c);
    foreach (low_from[i]) if (c >= low_from[i] && c <= low_to[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string bist_low_text(string port, longint c);
    return $sformatf("%s high in cycle %0d, which a self-test request holds low (start performed in %0d)",
                     port, c, bist_request);
  endfunction

  function automatic bit bist_running(longint c);
    return bist_started >= 0 && c >= bist_started + 2 && c < bist_done_cycle;
  endfunction

  function automatic void status_push(longint from, bit [31:0] value, bit [19:0] fail_bits);
    while (status_from.size() > 0 && status_from[status_from.size() - 1] >= from) begin
      void'(status_from.pop_back());
      void'(status_value.pop_back());
      void'(status_fail.pop_back());
    end
    status_from.push_back(from);
    status_value.push_back(value);
    status_fail.push_back(fail_bits);
  endfunction

  function automatic bit [31:0] status_at(longint c);
    bit [31:0] value;
    value = 32'h0;
    foreach (status_from[i]) if (status_from[i] <= c) value = status_value[i];
    return value;
  endfunction

  function automatic bit [31:0] fail_at(longint c);
    bit [19:0] value;
    value = 20'h0;
    foreach (status_from[i]) if (status_from[i] <= c) value = status_fail[i];
    return {12'h0, value};
  endfunction

  function automatic void bist_core_reset();
    low_from.delete();
    low_to.delete();
    status_from.delete();
    status_value.delete();
    status_fail.delete();
    bist_request = -1;
    bist_started = -1;
    bist_done_cycle = -1;
  endfunction

  // Idle in cycle t as the start rule reads it: no packet open, no matrix set partly received
  // and no swap pending. A packet is open up to its last sample, since pt_ready rises in the
  // cycle after it.
  function automatic bit block_idle(longint t);
    return !packet_open(t) && mat_count == 0 && !mat_pending;
  endfunction

  function automatic void bist_accept(longint c);
    bit [19:0] expected;
    bist_starts++;
    expected = expected_fail(bist_starts);
    bist_started = c;
    bist_done_cycle = c + BIST_LOW_CYCLES;
    low_from.push_back(c + 1);
    low_to.push_back(c + BIST_LOW_CYCLES);
    status_push(c + 2, BIST_BUSY, 20'h0);
    status_push(c + BIST_LOW_CYCLES, BIST_DONE | ((expected == 0) ? BIST_PASS : 32'h0), expected);
    active_tag = -1;
    bist_outcome = OUTCOME_ACCEPTED;
  endfunction

  function automatic void bist_decide(longint c);
    if (bist_calibrating && since_reset > 5 && !packet_open(c) && pt_ready === 1'b0 && c >= bist_calibrate_from) begin
      bist_calibrating = 1'b0;
      bist_request = c - 1;
    end else if (bist_request < 0 || c != bist_request + 1) begin
      return;
    end
    if (bist_running(bist_request)) bist_outcome = OUTCOME_IGNORED;
    else if (block_idle(c)) bist_accept(bist_request);
    else begin
      low_from.push_back(c);
      low_to.push_back(c);
      status_push(c + 1, status_at(c) | BIST_REFUSED, fail_at(c));
      bist_outcome = OUTCOME_REFUSED;
    end
    $display("self-test start performed in cycle %0d: %s", bist_request, outcome_name(bist_outcome));
  endfunction

  // Low runs of both ports while no packet is open
  function automatic void bist_watch_ports(longint c);
    if (since_reset <= 5) begin
      pt_low_since = -1;
      mat_low_since = -1;
      return;
    end
    if (pt_ready === 1'b0 && !packet_open(c)) begin
      if (pt_low_since < 0) pt_low_since = c;
    end else if (pt_low_since >= 0) begin
      pt_low_length = c - pt_low_since;
      pt_low_since = -1;
    end
    if (mat_ready === 1'b0 && !mat_pending) begin
      if (mat_low_since < 0) mat_low_since = c;
    end else if (mat_low_since >= 0) begin
      mat_low_length = c - mat_low_since;
      mat_low_since = -1;
    end
  endfunction

  // Faults of the run, as the SRAM models read them from +test=NAME/LIST or tests/cases/NAME.faults
  string     fault_macro[$];
  int        fault_run[$];
  string     fault_text[$];

  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++)
      if (path[i] == "/") result = {result, "."};
      else if (path[i] != "\\" && path[i] != " ") result = {result, path.substr(i, i)};
    return result;
  endfunction

  function automatic bit holds(input string text, input string part);
    if (part.len() == 0 || part.len() > text.len()) return 1'b0;
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  // Instance path of the macro of each BIST_FAIL bit
  function automatic string macro_path(int bit_index);
    int chain;
    if (bit_index < 4) return $sformatf("smap_tb.dut.u_bank%0d.u_macro", bit_index);
    chain = (bit_index - 4) / 4;
    case ((bit_index - 4) % 4)
      0: return $sformatf("smap_tb.dut.u_chain%0d.u_matrix.u_copy0.u_macro", chain);
      1: return $sformatf("smap_tb.dut.u_chain%0d.u_matrix.u_copy1.u_macro", chain);
      2: return $sformatf("smap_tb.dut.u_chain%0d.g_bank[0].u_sram.u_macro", chain);
      default: return $sformatf("smap_tb.dut.u_chain%0d.g_bank[1].u_sram.u_macro", chain);
    endcase
  endfunction

  function automatic bit [19:0] fault_bits(string macro);
    bit [19:0] bits;
    bits = '0;
    for (int b = 0; b < 20; b++) if (holds(macro_path(b), plain_path(macro))) bits[b] = 1'b1;
    return bits;
  endfunction

  function automatic bit [19:0] expected_fail(int run);
    bit [19:0] bits;
    bits = '0;
    foreach (fault_macro[f])
      if (fault_run[f] == 0 || fault_run[f] == run) bits |= fault_bits(fault_macro[f]);
    return bits;
  endfunction

  // tests/cases/NAME.faults, one entry a line, read by the SRAM models too
  task automatic read_fault_file(input string name);
    int fd;
    string line;
    fd = $fopen({"tests/cases/", name, ".faults"}, "r");
    if (fd == 0) return;
    while ($fgets(line, fd) > 0)
      if (line.len() > 1 && line[0] != "#") read_faults(line.substr(0, line.len() - 2));
    $fclose(fd);
  endtask

  function automatic int last_fault_run();
    int last;
    last = 0;
    foreach (fault_run[f]) if (fault_run[f] > last) last = fault_run[f];
    return last;
  endfunction

  function automatic void read_faults(string list);
    string spec, fields[$], field;
    spec = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        fields.delete();
        field = "";
        for (int k = 0; k <= spec.len(); k++)
          if (k == spec.len() || spec[k] == ":") begin
            fields.push_back(field);
            field = "";
          end else begin
            field = {field, spec.substr(k, k)};
          end
        if (spec.len() > 0) begin
          if (fields.size() != 5) fail({"bench: fault ", spec, " does not have five fields"});
          else if (fault_bits(fields[0]) == 0) fail({"bench: fault ", spec, " names no macro"});
          else begin
            fault_macro.push_back(fields[0]);
            fault_run.push_back(fields[4].atoi());
            fault_text.push_back(spec);
          end
        end
        spec = "";
      end else begin
        spec = {spec, list.substr(i, i)};
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // APB

  bit          apb_live = 1'b0;
  bit          apb_done = 1'b0;
  bit   [31:0] apb_read_data = '0;
  bit          apb_read_error = 1'b0;
  longint      apb_done_cycle = -1;
  longint      apb_request_cycle = -1;
  realtime     last_clk_rise = 0.0;

  // register model
  bit   [31:0] reg_ctrl = 32'h0;
  bit   [31:0] reg_ht_csd = RESET_HT_CSD;
  bit   [31:0] reg_leg_csd = RESET_LEG_CSD;
  bit   [31:0] reg_mat_size = RESET_MAT_SIZE;

  function automatic void reset_register_model();
    reg_ctrl = 32'h0;
    reg_ht_csd = RESET_HT_CSD;
    reg_leg_csd = RESET_LEG_CSD;
    reg_mat_size = RESET_MAT_SIZE;
    model_mat_size = int'(RESET_MAT_SIZE);
  endfunction

  function automatic void register_written(bit [11:0] addr, bit [31:0] data);
    case ({addr[11:2], 2'b00})
      ADDR_CTRL:     reg_ctrl = data & 32'h0000_0F37;
      ADDR_HT_CSD:   reg_ht_csd = data & 32'h7F7F_7F7F;
      ADDR_LEG_CSD:  reg_leg_csd = data & 32'h0000_FFFF;
      ADDR_MAT_SIZE: begin
        reg_mat_size = data & 32'h0000_03FF;
        model_mat_size = int'(reg_mat_size);
      end
      default: ;
    endcase
  endfunction

  // presetn leaves the APB side through its own two-register synchronizer, and an access then
  // takes at least five pclk cycles from its setup phase, so nothing is answered before the
  // seventh rising pclk edge after presetn rises.
  int apb_edges = 7;

  always @(posedge pclk) begin : apb_monitor
    if (presetn !== 1'b1) apb_edges = 0;
    else if (apb_edges < 7) apb_edges++;
    if (apb_live && apb_edges >= 1 && apb_edges <= 6 && apb_pready === 1'b1)
      fail($sformatf("apb_pready high at pclk edge %0d after presetn rose", apb_edges));
    apb_done = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    if (apb_done) begin
      apb_read_data = apb_prdata;
      apb_read_error = apb_pslverr === 1'b1;
      apb_done_cycle = cycle;
    end
    if (apb_live) begin
      if ($isunknown({apb_pready, apb_prdata, apb_pslverr})) fail("unknown value on an APB output");
      if (apb_pready !== 1'b1 && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata is %h outside the ready cycle", apb_prdata));
    end
  end

  // One transfer from a falling edge of pclk. done stays low when presetn cuts it short.
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error, output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;
    error = 1'b0;
    apb_paddr = addr;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    apb_request_cycle = cycle;
    @(negedge pclk);
    if (presetn === 1'b1) begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (apb_done) begin
          done = 1'b1;
          break;
        end
        if (presetn !== 1'b1) break;
        waited++;
        if (waited > 400) begin
          fail($sformatf("APB %s of %03h: no apb_pready after 400 pclk cycles", write ? "write" : "read", addr));
          break;
        end
      end
    end
    if (done) begin
      rdata = apb_read_data;
      error = apb_read_error;
      if (write && !error) register_written(addr, wdata);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit expect_error = 1'b0);
    bit [31:0] unused;
    bit error, done;
    @(negedge pclk);
    apb_transfer(1'b1, addr, data, unused, error, done);
    if (done && error != expect_error)
      fail($sformatf("APB write of %08h to %03h: pslverr %b, expected %b", data, addr, error, expect_error));
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit error);
    bit done;
    @(negedge pclk);
    apb_transfer(1'b0, addr, 32'h0, data, error, done);
  endtask

  task automatic apb_expect(input bit [11:0] addr, input bit [31:0] expected, input bit expect_error = 1'b0);
    bit [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (data !== expected || error != expect_error)
      fail($sformatf("APB read of %03h: %08h with pslverr %b, expected %08h with pslverr %b",
                     addr, data, error, expected, expect_error));
  endtask

  // Setup phase of the next transfer in clk cycle request, half a cycle from either clk edge
  task automatic apb_place_setup(input longint request);
    realtime rise;
    rise = last_clk_rise + real'(request - cycle) * clk_period + clk_period / 2.0;
    if (rise < $realtime + 10.0)
      fail($sformatf("bench: setup phase planned in cycle %0d, too late at cycle %0d", request, cycle));
    else
      pclk_hold_until = rise;
  endtask

  // A write that the core performs in cycle target, from the offset of the first self-test start
  task automatic apb_write_at(input bit [11:0] addr, input bit [31:0] data, input longint target,
                              input bit expect_error = 1'b0);
    bit [31:0] unused;
    bit error, done;
    longint request;
    if (write_offset < 0) begin
      fail("bench: APB write offset not measured");
      return;
    end
    request = target - write_offset;
    if (request - cycle > 40) wait_cycle(request - 30);
    @(negedge pclk);
    if (addr == ADDR_BIST_CTRL && data[0]) begin
      bist_request = target;
      bist_outcome = OUTCOME_NONE;
    end
    apb_place_setup(request);
    apb_transfer(1'b1, addr, data, unused, error, done);
    if (apb_request_cycle != request)
      fail($sformatf("bench: setup phase in cycle %0d, planned %0d", apb_request_cycle, request));
    if (done && error != expect_error)
      fail($sformatf("APB write of %08h to %03h: pslverr %b, expected %b", data, addr, error, expect_error));
  endtask

  // The first start of a run gives the cycle in which the core performs a write: the ports fall
  // in the cycle after it.
  task automatic bist_calibrate();
    bit [31:0] unused;
    bit error, done;
    longint request;
    @(negedge pclk);
    request = cycle;
    while (last_clk_rise + real'(request - cycle) * clk_period + clk_period / 2.0 < $realtime + 10.0) request++;
    apb_place_setup(request);
    bist_outcome = OUTCOME_NONE;
    bist_calibrate_from = request;
    bist_calibrating = 1'b1;
    apb_transfer(1'b1, ADDR_BIST_CTRL, 32'h1, unused, error, done);
    repeat (2) @(negedge clk);
    if (bist_calibrating || !done || error) begin
      bist_calibrating = 1'b0;
      fail("the first self-test start did not lower pt_ready");
      return;
    end
    write_offset = int'(bist_request - apb_request_cycle);
    $display("APB write performed %0d clk cycles after its setup phase", write_offset);
    if (bist_outcome != OUTCOME_ACCEPTED) fail("bench: the first self-test start was not accepted");
  endtask

  // A start request performed in cycle target, with the outcome that the bench expects
  task automatic bist_request_at(input longint target, input int expected, input string label);
    apb_write_at(ADDR_BIST_CTRL, 32'h1, target);
    repeat (2) @(negedge clk);
    if (bist_outcome != expected)
      fail($sformatf("bench: %s: the start performed in cycle %0d was %s, planned %s", label, target,
                     outcome_name(bist_outcome), outcome_name(expected)));
  endtask

  function automatic string outcome_name(int outcome);
    case (outcome)
      OUTCOME_ACCEPTED: return "accepted";
      OUTCOME_REFUSED:  return "refused";
      OUTCOME_IGNORED:  return "ignored";
      default:          return "not decided";
    endcase
  endfunction

  task automatic bist_start(output longint c);
    if (write_offset < 0) bist_calibrate();
    else bist_request_at(cycle + write_offset + 12, OUTCOME_ACCEPTED, "start while idle");
    c = bist_started;
  endtask

  task automatic bist_wait_done();
    wait_cycle(bist_done_cycle + 3);
  endtask

  // BIST_STATUS and BIST_FAIL as the model gives them in some cycle between setup phase and answer
  task automatic bist_expect(input bit [11:0] addr);
    bit [31:0] data, want;
    bit error, match;
    apb_read(addr, data, error);
    match = 1'b0;
    for (longint t = apb_request_cycle; t <= apb_done_cycle; t++) begin
      want = (addr == ADDR_BIST_STAT) ? status_at(t) : fail_at(t);
      if (data === want) match = 1'b1;
    end
    if (!match || error)
      fail($sformatf("APB read of %03h: %08h with pslverr %b, expected %08h (self-test started in cycle %0d)",
                     addr, data, error, (addr == ADDR_BIST_STAT) ? status_at(apb_done_cycle) : fail_at(apb_done_cycle),
                     bist_started));
  endtask

  task automatic bist_expect_result();
    bist_expect(ADDR_BIST_STAT);
    bist_expect(ADDR_BIST_FAIL);
    apb_expect(ADDR_BIST_CTRL, 32'h0);
  endtask

  task automatic write_packet_registers(input int p, input bit skip_ctrl = 1'b0);
    for (int i = pk_reg_first[p]; i < pk_reg_first[p] + pk_reg_count[p]; i++)
      if (!(skip_ctrl && reg_addr[i] == ADDR_CTRL)) apb_write(reg_addr[i], reg_data[i]);
  endtask

  task automatic check_registers();
    apb_expect(ADDR_ID, RESET_ID);
    apb_expect(ADDR_CTRL, reg_ctrl);
    apb_expect(ADDR_HT_CSD, reg_ht_csd);
    apb_expect(ADDR_LEG_CSD, reg_leg_csd);
    apb_expect(ADDR_MAT_SIZE, reg_mat_size);
    apb_expect(ADDR_CNT_CLEAR, 32'h0);
    apb_expect(ADDR_BIST_CTRL, 32'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Counters

  int expect_drop = 0;
  int expect_under = 0;
  int expect_nomat = 0;
  int packets_since_reset = 0;
  bit under_unknown = 1'b0;

  function automatic void reset_expected_counters();
    expect_drop = 0;
    expect_under = 0;
    expect_nomat = 0;
    packets_since_reset = packets_done;
    sets_short = 0;
    under_unknown = 1'b0;
  endfunction

  // DROP, UNDER, SHORT, NOMAT and PKT against the bench's count
  task automatic check_counters();
    bit [31:0] data;
    bit error;
    apb_expect(ADDR_DROP, 32'(expect_drop));
    apb_read(ADDR_UNDER, data, error);
    if (under_unknown) begin
      if (data == 0 || error) fail($sformatf("UNDER_CNT reads %08h, expected a count", data));
      expect_under = int'(data);
      under_unknown = 1'b0;
    end else if (data != 32'(expect_under) || error) begin
      fail($sformatf("UNDER_CNT reads %08h, expected %08h", data, expect_under));
    end
    apb_expect(ADDR_SHORT, 32'(sets_short));
    apb_expect(ADDR_NOMAT, 32'(expect_nomat));
    apb_expect(ADDR_PKT, 32'(packets_done - packets_since_reset));
  endtask

  task automatic check_status(input bit open_packet);
    bit [31:0] expected;
    expected = {28'h0, 1'(swaps % 2), mat_pending, active_tag >= 0, open_packet};
    apb_expect(ADDR_STATUS, expected);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_models();
    reset_expected_counters();
  endtask

  task automatic assert_apb_reset();
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Both resets fall after time 0, so that asynchronous resets see an edge
  task automatic power_on();
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_models();
    reset_expected_counters();
    repeat (6) @(negedge clk);
    @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    #(clk_period * 0.2);
    rst_n = 1'b1;
    repeat (2) @(negedge pclk);
    apb_live = 1'b1;
    wait_core_ready();
    outputs_live = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (since_reset < 6 && waited < 100);
  endtask

  // ---------------------------------------------------------------------------
  // Sources

  bit src_abort = 1'b0;
  localparam int STARVED_POINTS = 12;
  int late_points = 0;

  // Hold a word on the point port until it is taken
  task automatic offer_word(input bit [31:0] word, input bit junk);
    int waited;
    waited = 0;
    pt_data = word;
    pt_junk = junk;
    pt_valid = 1'b1;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 60000) begin
        fail($sformatf("point port took no word in 60000 cycles (word %08h)", word));
        break;
      end
    end while (!pt_took);
    pt_valid = 1'b0;
    pt_data = '0;
    pt_junk = 1'b0;
  endtask

  task automatic wait_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  longint pk_t0[$];

  // Offer the start word, then check the packet from the cycle it is taken
  task automatic start_packet(input int p, input bit data, input bit ready_model, output longint t0);
    bit behind;
    @(negedge clk);
    behind = ck_packet.size() > 0;
    if (active_tag < 0 && !mat_pending) expect_nomat += mapped_fields(pk_ctrl[p], int'(pk_start[p][11:0]));
    offer_word(pk_start[p], 1'b1);
    t0 = pt_took_cycle;
    while (pk_t0.size() <= p) pk_t0.push_back(-1);
    pk_t0[p] = t0;
    arm_check(p, t0, data && !pk_timeline_only[p], ready_model && !pk_timeline_only[p]);
    if (behind && t0 != last_sample_cycle + 1)
      fail($sformatf("case %s packet %0d: start word taken at cycle %0d, the packet before closed at %0d",
                     pk_case[p], pk_number[p], t0, last_sample_cycle + 1));
  endtask

  // Point words of packet p in order, on the source's own schedule
  task automatic send_points(input int p, input longint t0, input int kind, input int special = -1);
    int first, count, f, g, in_field, field_first, hold_index;
    longint plan[$];
    longint latest;
    bit [31:0] ctrl;
    ctrl = pk_ctrl[p];
    first = pk_pt_first[p];
    count = pk_pt_count[p];
    plan.delete();
    for (int i = 0; i < count; i++) plan.push_back(-1);

    // latest cycles that keep every point in time, then no earlier than the window
    if (kind == SRC_DUE) begin
      for (int i = count - 1; i >= 0; i--) begin
        latest = t0 + pt_due[first + i];
        if (i < count - 1) begin
          f = field_of_point(p, i + 1);
          latest = (plan[i + 1] - ((f % 2 == 1 && i % 20 == 19) ? 2 : 1) < latest)
                   ? plan[i + 1] - ((f % 2 == 1 && i % 20 == 19) ? 2 : 1) : latest;
        end
        plan[i] = latest;
      end
      for (int i = 0; i < count; i++) begin
        if (plan[i] < t0 + pt_open[first + i]) plan[i] = t0 + pt_open[first + i];
        if (i > 0 && plan[i] <= plan[i - 1]) plan[i] = plan[i - 1] + 1;
        if (plan[i] > t0 + pt_due[first + i]) late_points++;
      end
    end

    // one late run near the end of a data field
    hold_index = -1;
    if (kind == SRC_LATE) begin
      field_first = field_pt_first[pk_field_first[p] + special] - first;
      hold_index = field_first + field_size[pk_field_first[p] + special] - 6;
    end

    @(negedge clk);
    for (int i = 0; i < count; i++) begin
      g = first + i;
      f = field_of_point(p, i);
      in_field = g - field_pt_first[pk_field_first[p] + f];
      if (kind == SRC_STARVE && f == special && in_field >= field_size[pk_field_first[p] + f] - STARVED_POINTS) continue;
      if (kind == SRC_STARVE && f == special + 1 && in_field == 0)
        wait_cycle(t0 + pt_due[field_pt_first[pk_field_first[p] + special]] + 3 + broadcast_length(ctrl, special) + 10);
      if (kind == SRC_ERRORS && f == 1 && in_field == 0) offer_word({2'b01, 30'h3}, 1'b1);
      if (plan[i] >= 0) wait_cycle(plan[i]);
      if (i == hold_index) wait_cycle(t0 + pt_due[g] + 2);
      offer_word(pt_word[g], 1'b0);
      pt_taken[g] = pt_took_cycle;
      if (src_abort) return;
      if (kind == SRC_ERRORS && f == 0 && in_field == field_size[pk_field_first[p]] - 1)
        offer_word(pt_word[g] & ~32'h0400_0000, 1'b1);
    end
  endtask

  function automatic int field_of_point(int p, int i);
    int g;
    g = pk_pt_first[p] + i;
    for (int f = pk_field_count[p] - 1; f >= 0; f--)
      if (g >= field_pt_first[pk_field_first[p] + f]) return f;
    return 0;
  endfunction

  bit [63:0] mat_out[$];

  // Words of mat_out in order, the last one not before cycle last_not_before
  task automatic send_matrix(input int tag, input longint last_not_before, output longint last_cycle);
    int waited;
    @(negedge clk);
    for (int i = 0; i < mat_out.size(); i++) begin
      if (i == mat_out.size() - 1) wait_cycle(last_not_before);
      mat_data = mat_out[i];
      mat_tag = tag;
      mat_valid = 1'b1;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
        if (waited > 60000) begin
          fail("matrix port took no word in 60000 cycles");
          break;
        end
      end while (!mat_took);
      mat_valid = 1'b0;
      mat_data = '0;
    end
    last_cycle = mat_took_cycle;
  endtask

  task automatic matrix_of_packet(input int p, input int from, input int words);
    mat_out.delete();
    for (int i = from; i < from + words && i < pk_mat_count[p]; i++) mat_out.push_back(mat_word[pk_mat_first[p] + i]);
  endtask

  task automatic wait_swap();
    int waited;
    waited = 0;
    while (mat_pending && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    if (mat_pending) fail("matrix swap never came");
  endtask

  // A complete set while idle, then its swap
  task automatic load_matrix(input int p, input int tag);
    longint last;
    matrix_of_packet(p, 0, pk_mat_count[p]);
    send_matrix(tag, 0, last);
    wait_swap();
  endtask

  task automatic wait_packets_done();
    int waited;
    waited = 0;
    while (ck_packet.size() > 0 && waited < 200000) begin
      @(negedge clk);
      waited++;
    end
    if (ck_packet.size() > 0) fail("packet never ended");
    @(negedge clk);
  endtask

  // Packets of the case in order. A packet that brings no matrix is set up while the one before is
  // on air and its start word waits for that packet to close.
  task automatic play_packets(input int from, input int to);
    longint t0, t0_previous;
    int previous;
    previous = -1;
    for (int p = from; p <= to; p++) begin
      if (previous >= 0 && pk_mat_count[p] == 0) begin
        write_packet_registers(p);
        if (pk_reg_count[p] > 0 && cycle >= t0_previous + smp_off[pk_smp_first[previous] + pk_smp_count[previous] - 1])
          fail($sformatf("registers of packet %0d were not written while packet %0d was on air", p, previous));
      end else begin
        wait_packets_done();
        write_packet_registers(p);
        if (pk_mat_count[p] > 0) load_matrix(p, 0);
      end
      start_packet(p, 1'b1, 1'b1, t0);
      send_points(p, t0, SRC_GREEDY);
      t0_previous = t0;
      previous = p;
    end
    wait_packets_done();
  endtask

  // Longest time from the last point of a field to its first sample
  function automatic longint packet_latency(int p);
    bit [31:0] ctrl;
    int last;
    longint latency, gap;
    ctrl = pk_ctrl[p];
    latency = 0;
    for (int f = 0; f < pk_field_count[p]; f++) begin
      last = field_pt_first[pk_field_first[p] + f] + field_size[pk_field_first[p] + f] - 1;
      gap = pk_t0[p] + slot_start(ctrl, field_slot(ctrl, f)) - pt_taken[last];
      if (gap > latency) latency = gap;
    end
    return latency;
  endfunction

  task automatic print_figures(input int p);
    bit [31:0] ctrl;
    int symbols, first;
    longint latency;
    real symbol_cycles;
    ctrl = pk_ctrl[p];
    symbols = int'(pk_start[p][11:0]);
    first = first_data_slot(ctrl);
    latency = packet_latency(p);
    if (symbols > 0) begin
      symbol_cycles = real'(slot_start(ctrl, first + symbols) - slot_start(ctrl, first)) / real'(symbols);
      if (symbol_cycles == real'(longint'(symbol_cycles))) $display("FIGURE symbol_cycles %0d", longint'(symbol_cycles));
      else $display("FIGURE symbol_cycles %0.3f", symbol_cycles);
    end
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic run_case(input string name);
    int first;
    first = pk_case.size();
    load_case(name);
    play_packets(first, pk_case.size() - 1);
    check_counters();
    check_registers();
    check_status(1'b0);
  endtask

  // A packet longer than 2^15 cycles, all mapped fields zero with no matrix
  task automatic run_long_packet();
    int p;
    longint t0;
    bit [31:0] ctrl;
    ctrl = 32'h0000_0006;
    p = add_timeline_packet(ctrl, 64);
    add_timeline_points(p);
    apb_write(ADDR_CTRL, ctrl);
    start_packet(p, 1'b0, 1'b0, t0);
    ck_data[ck_data.size() - 1] = 1'b1;
    ck_skip_from[ck_skip_from.size() - 1] = t0;
    ck_skip_to[ck_skip_to.size() - 1] = t0 + slot_start(ctrl, 7);
    send_points(p, t0, SRC_GREEDY);
    wait_packets_done();
    check_counters();
  endtask

  task automatic run_swap();
    int size, tries;
    longint targets[$];
    longint t0, last;
    bit before_start;
    bit [31:0] status;
    bit error;

    load_case("swap");
    size = pk_mat_count[0];
    if (pk_case.size() < 2 || pk_mat_count[1] != size) begin
      fail("case swap needs matrix B with packet 1");
      return;
    end
    write_packet_registers(0);
    load_matrix(0, 0);

    // completion slot by slot from the start word to T(8), and both sides of R - 8
    for (int k = 0; k <= 10; k++) targets.push_back(1 + 550 * k);
    targets.push_back(first_mapped_read(pk_ctrl[0]) - 8);
    targets.push_back(first_mapped_read(pk_ctrl[0]) - 7);

    foreach (targets[r]) begin
      if (r > 0) begin
        wait_packets_done();
        wait_swap();
        if (active_tag != 0) load_matrix(0, 0);
      end
      before_start = targets[r] < size + 40;
      if (before_start) begin
        matrix_of_packet(1, 0, size - 1);
        send_matrix(1, 0, last);
      end
      start_packet(0, 1'b1, 1'b1, t0);
      fork
        send_points(0, t0, SRC_GREEDY);
        begin
          if (!before_start) begin
            wait_cycle(t0 + targets[r] - size - 20);
            matrix_of_packet(1, 0, size - 1);
            send_matrix(1, 0, last);
          end
          matrix_of_packet(1, size - 1, 1);
          send_matrix(1, t0 + targets[r], last);
          if (!mat_pending) fail("the last word of matrix B completed no set");
          if (mat_swap_cycle < 0 || mat_swap_cycle - cycle > 60) begin
            apb_read(ADDR_STATUS, status, error);
            if (mat_swap_cycle < 0 || apb_done_cycle < mat_swap_cycle) begin
              if (status[2:0] !== 3'b111 || error)
                fail($sformatf("STATUS reads %08h while matrix B waits for its swap", status));
            end
          end
        end
      join
    end

    $display("%0d of %0d repeats mapped with matrix B", packets_alt, targets.size());
    for (int delay = 0; delay <= 8; delay++) swap_near_start(delay);
    swap_in_last_symbol(1'b0);
    swap_in_last_symbol(1'b1);
    mat_size_mid_set();

    // matrix B active for packet 1
    wait_packets_done();
    wait_swap();
    if (active_tag != 1) begin
      matrix_of_packet(1, 0, size);
      send_matrix(1, 0, last);
      wait_swap();
    end
    write_packet_registers(1);
    start_packet(1, 1'b1, 1'b1, t0);
    send_points(1, t0, SRC_GREEDY);
    wait_packets_done();
    check_counters();
    check_status(1'b0);
  endtask

  // Matrix A active, nothing pending, no packet open
  task automatic restore_matrix_a();
    wait_packets_done();
    wait_swap();
    if (active_tag != 0) load_matrix(0, 0);
  endtask

  // Packet 0 of the swap case, checking that it was mapped with the matrix that the swap rule gives
  task automatic play_swap_packet(input bit expect_b, input string label);
    longint t0;
    int alt_before;
    alt_before = packets_alt;
    start_packet(0, 1'b1, 1'b1, t0);
    send_points(0, t0, SRC_GREEDY);
    wait_packets_done();
    if ((packets_alt - alt_before) != int'(expect_b))
      fail($sformatf("%s: packet mapped with matrix %s, expected %s", label,
                     (packets_alt != alt_before) ? "B" : "A", expect_b ? "B" : "A"));
  endtask

  // Matrix B completing in the cycle of the start word or up to 8 cycles after it. The last word
  // is at least 8 cycles before the first mapped field, so the swap comes at that field's
  // broadcast start and the whole packet uses B.
  task automatic swap_near_start(input int delay);
    int size, alt_before;
    longint t0, last, start_at, swap_at;
    bit [31:0] status;
    bit error;

    restore_matrix_a();
    size = pk_mat_count[0];
    alt_before = packets_alt;
    matrix_of_packet(1, 0, size - 1);
    send_matrix(1, 0, last);
    start_at = cycle + 4;
    fork
      begin
        wait_cycle(start_at - 1);
        start_packet(0, 1'b1, 1'b1, t0);
        send_points(0, t0, SRC_GREEDY);
      end
      begin
        matrix_of_packet(1, size - 1, 1);
        send_matrix(1, start_at + delay, last);
        apb_read(ADDR_STATUS, status, error);
        if (status[2:0] !== 3'b111 || error)
          fail($sformatf("STATUS reads %08h after matrix B completed %0d cycles after the start word", status, delay));
      end
    join
    swap_at = mat_swap_cycle;
    if (t0 != start_at || last != t0 + delay)
      fail($sformatf("bench: start word at %0d and last matrix word at %0d, planned %0d and %0d",
                     t0, last, start_at, start_at + delay));
    if (swap_at != t0 + first_mapped_read(pk_ctrl[0]))
      fail($sformatf("bench: swap expected at offset %0d, not at the first mapped field", swap_at - t0));
    wait_packets_done();
    if (packets_alt - alt_before != 1)
      fail($sformatf("set completed %0d cycles after the start word: packet mapped with matrix A, expected B", delay));
  endtask

  // Matrix B completing while the last data symbol is broadcast and mapped. No swap comes before
  // the packet closes, so the packet keeps A throughout, and B swaps in 9 cycles after the last
  // sample, or at the first mapped field of a packet whose start word waited behind.
  task automatic swap_in_last_symbol(input bit next_waiting);
    int size, field, slot, alt_before;
    longint t0, last, read_start, target, rise;
    bit [31:0] ctrl;

    restore_matrix_a();
    size = pk_mat_count[0];
    ctrl = pk_ctrl[0];
    field = pk_field_count[0] - 1;
    slot = field_slot(ctrl, field);
    read_start = slot_start(ctrl, slot) - 18 - slot_length(ctrl, slot - 1) - 20 - broadcast_length(ctrl, field);
    target = next_waiting ? read_start + broadcast_length(ctrl, field) + 8 : read_start + broadcast_length(ctrl, field) / 2;
    alt_before = packets_alt;
    start_packet(0, 1'b1, 1'b1, t0);
    fork
      send_points(0, t0, SRC_GREEDY);
      begin
        wait_cycle(t0 + target - size - 20);
        matrix_of_packet(1, 0, size - 1);
        send_matrix(1, 0, last);
        matrix_of_packet(1, size - 1, 1);
        send_matrix(1, t0 + target, last);
        if (last != t0 + target) fail($sformatf("bench: last matrix word at offset %0d, planned %0d", last - t0, target));
        if (!mat_wait_close) fail("bench: matrix B is not waiting for the packet to close");
      end
    join
    if (next_waiting) begin
      play_swap_packet(1'b1, "start word waiting behind a packet with a set pending");
      if (packets_alt - alt_before != 1)
        fail("set completed after the last mapped field: the packet on air used matrix B");
      return;
    end
    wait_packets_done();
    if (packets_alt != alt_before) fail("set completed in the last data symbol: the packet on air used matrix B");
    rise = -1;
    while (rise < 0 && cycle < last_sample_cycle + 40) begin
      @(negedge clk);
      if (mat_ready === 1'b1) rise = cycle;
    end
    if (rise != last_sample_cycle + SWAP_AFTER_LAST_SAMPLE + 1)
      fail($sformatf("mat_ready rose %0d cycles after the last sample, expected %0d (swap %0d cycles after it)",
                     rise - last_sample_cycle, SWAP_AFTER_LAST_SAMPLE + 1, SWAP_AFTER_LAST_SAMPLE));
    play_swap_packet(1'b1, "first packet after the swap");
  endtask

  // MAT_SIZE written in the middle of a set: that set keeps the size copied at its first word and
  // the new size applies from the next set. A dropped set of A words and a complete set of the
  // first 100 words of A both leave the old copy as it was, so A is active again at the end.
  task automatic mat_size_mid_set();
    int size;
    longint last;

    restore_matrix_a();
    size = pk_mat_count[0];
    matrix_of_packet(1, 0, size / 2);
    send_matrix(1, 0, last);
    apb_write(ADDR_MAT_SIZE, 32'd100);
    matrix_of_packet(1, size / 2, size - size / 2);
    send_matrix(1, 0, last);
    if (!mat_pending) fail("MAT_SIZE written in the middle of a set: the set sent with the old size did not complete");
    wait_swap();
    play_swap_packet(1'b1, "set completed with the old MAT_SIZE");

    matrix_of_packet(0, 0, size);
    send_matrix(0, 0, last);
    repeat (12) @(negedge clk);
    if (mat_pending || sets_short == 0) fail("bench: a set of the old size was not dropped after MAT_SIZE changed");
    apb_expect(ADDR_SHORT, 32'(sets_short));
    play_swap_packet(1'b1, "set of the old size after MAT_SIZE changed");

    matrix_of_packet(0, 0, 100);
    mat_out[99][58] = 1'b1;
    send_matrix(0, 0, last);
    if (!mat_pending) fail("a set of the new MAT_SIZE did not complete");
    wait_swap();
    play_swap_packet(1'b0, "set of the new MAT_SIZE");
    apb_write(ADDR_MAT_SIZE, 32'(size));
  endtask

  task automatic run_jit();
    longint t0;
    int under_before;
    load_case("small");

    // every point at its due cycle, and every other field no faster than 1.05 cycles a point
    write_packet_registers(0);
    load_matrix(0, 0);
    start_packet(0, 1'b1, 1'b1, t0);
    send_points(0, t0, SRC_DUE);
    wait_packets_done();
    write_packet_registers(2);
    load_matrix(2, 0);
    start_packet(2, 1'b1, 1'b1, t0);
    send_points(2, t0, SRC_DUE);
    wait_packets_done();
    if (late_points > 0) note($sformatf("%0d points could not be sent by their due cycle", late_points));
    check_counters();

    // the second signal field left short at the end of its broadcast
    start_packet(2, 1'b1, 1'b0, t0);
    ck_skip_from[ck_skip_from.size() - 1] = t0 + slot_start(pk_ctrl[2], field_slot(pk_ctrl[2], 1));
    ck_skip_to[ck_skip_to.size() - 1] = t0 + slot_start(pk_ctrl[2], field_slot(pk_ctrl[2], 1) + 1);
    send_points(2, t0, SRC_STARVE, 1);
    expect_under += STARVED_POINTS * signal_reads(pk_ctrl[2]);
    wait_packets_done();
    check_counters();

    // a late run at the end of the first data symbol
    start_packet(2, 1'b1, 1'b1, t0);
    ck_skip_from[ck_skip_from.size() - 1] = t0 + slot_start(pk_ctrl[2], field_slot(pk_ctrl[2], signal_fields(pk_ctrl[2])));
    ck_skip_to[ck_skip_to.size() - 1] = t0 + slot_start(pk_ctrl[2], field_slot(pk_ctrl[2], signal_fields(pk_ctrl[2])) + 1);
    send_points(2, t0, SRC_LATE, signal_fields(pk_ctrl[2]));
    under_before = expect_under;
    for (int g = pk_pt_first[2]; g < pk_pt_first[2] + pk_pt_count[2]; g++)
      if (pt_taken[g] > t0 + pt_due[g]) expect_under++;
    if (expect_under == under_before) fail("bench: the late source was in time");

    // recovered
    start_packet(2, 1'b1, 1'b1, t0);
    send_points(2, t0, SRC_GREEDY);
    wait_packets_done();
    check_counters();
  endtask

  task automatic run_errors();
    longint t0, last;
    int size, timeline;

    load_case("small");

    // reset values, decoding and errors
    apb_expect(ADDR_ID, RESET_ID);
    apb_expect(ADDR_CTRL, 32'h0);
    apb_expect(ADDR_HT_CSD, RESET_HT_CSD);
    apb_expect(ADDR_LEG_CSD, RESET_LEG_CSD);
    apb_expect(ADDR_MAT_SIZE, RESET_MAT_SIZE);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_DROP, 32'h0);
    apb_expect(ADDR_UNDER, 32'h0);
    apb_expect(ADDR_SHORT, 32'h0);
    apb_expect(ADDR_NOMAT, 32'h0);
    apb_expect(ADDR_PKT, 32'h0);
    apb_expect(ADDR_CNT_CLEAR, 32'h0);
    apb_expect(12'h003, RESET_ID);
    apb_expect(12'h00E, RESET_LEG_CSD);
    apb_expect(ADDR_BIST_CTRL, 32'h0);
    apb_expect(ADDR_BIST_STAT, 32'h0);
    apb_expect(ADDR_BIST_FAIL, 32'h0);
    apb_expect(12'h03C, 32'h0, 1'b1);
    apb_expect(12'h800, 32'h0, 1'b1);
    apb_expect(12'hFFC, 32'h0, 1'b1);
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_DROP, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_PKT, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_BIST_STAT, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_BIST_FAIL, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h03C, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    apb_write(12'hFFC, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_CNT_CLEAR, 32'h0);
    apb_expect(ADDR_ID, RESET_ID);
    apb_expect(ADDR_STATUS, 32'h0);
    apb_expect(ADDR_BIST_STAT, 32'h0);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_write(ADDR_HT_CSD, 32'hFFFF_FFFF);
    apb_write(ADDR_LEG_CSD, 32'hFFFF_FFFF);
    apb_write(ADDR_MAT_SIZE, 32'hFFFF_FFFF);
    check_registers();
    apb_write(12'h007, 32'h0000_0000);
    apb_write(ADDR_HT_CSD, RESET_HT_CSD);
    apb_write(ADDR_LEG_CSD, RESET_LEG_CSD);
    apb_write(ADDR_MAT_SIZE, RESET_MAT_SIZE);
    check_registers();

    // words while no packet is open
    @(negedge clk);
    offer_word(32'h0400_0123, 1'b1);
    offer_word(32'h8000_0000, 1'b1);
    offer_word(32'hC400_0001, 1'b1);
    expect_drop += 3;
    repeat (2) @(negedge clk);
    apb_expect(ADDR_DROP, 32'h3);

    // a packet with no points and no matrix
    timeline = add_timeline_packet(32'h0, 0);
    start_packet(timeline, 1'b0, 1'b0, t0);
    under_unknown = 1'b1;
    wait_packets_done();
    check_counters();

    // short and long matrix sets are dropped
    write_packet_registers(0);
    size = pk_mat_count[0];
    matrix_of_packet(0, 0, size - 1);
    mat_out[size - 2][58] = 1'b1;
    send_matrix(0, 0, last);
    matrix_of_packet(0, 0, size);
    mat_out[size - 1][58] = 1'b0;
    mat_out.push_back(mat_word[pk_mat_first[0]] | 64'h0400_0000_0000_0000);
    send_matrix(0, 0, last);
    repeat (20) @(negedge clk);
    if (sets_short != 2) fail("bench: the short and long sets were not both short");
    check_status(1'b0);
    check_counters();

    // counters clear one by one
    for (int n = 0; n < 5; n++) begin
      apb_write(ADDR_CNT_CLEAR, 32'h1 << n);
      case (n)
        0: expect_drop = 0;
        1: expect_under = 0;
        2: sets_short = 0;
        3: expect_nomat = 0;
        4: packets_since_reset = packets_done;
      endcase
      check_counters();
    end

    // a point too many after the first field, and a start word inside a window
    load_matrix(0, 0);
    check_status(1'b0);
    start_packet(0, 1'b1, 1'b1, t0);
    fork
      send_points(0, t0, SRC_ERRORS);
      begin
        repeat (20) @(negedge clk);
        check_status(1'b1);
      end
    join
    expect_drop += 2;

    // the next start word waits for the packet to close
    start_packet(0, 1'b1, 1'b1, t0);
    send_points(0, t0, SRC_GREEDY);
    wait_packets_done();
    check_counters();
    check_registers();
    apb_write(ADDR_CNT_CLEAR, 32'h1F);
    reset_expected_counters();
    check_counters();
    drop_counter_limits();
    check_counters();
  endtask

  // Idle the APB crossing, then wait for a setup phase whose pclk edge lies at least 0.5 ns from
  // every clk edge, so that the core performs the access at a fixed cycle after that edge.
  task automatic apb_quiet_slot();
    realtime lag;
    repeat (10) @(negedge pclk);
    forever begin
      lag = $realtime + 30.0 - last_clk_rise;
      while (lag >= clk_period) lag -= clk_period;
      if (lag > 0.5 && clk_period - lag > 0.5) break;
      @(negedge pclk);
    end
  endtask

  // DROP_CNT under a word in every cycle: it saturates at 0xFFFF, and a clear wins over the drop
  // of its own cycle. A read gives the cycle in which the core performs an access, counted from
  // the setup phase, and the clears use the same count.
  task automatic drop_counter_limits();
    longint stream_start, read_cycle, offset, clear_cycle, stop;
    bit [31:0] data;
    bit error;

    apb_write(ADDR_CNT_CLEAR, 32'h1);
    @(negedge clk);
    pt_data = 32'h8000_0000;
    pt_junk = 1'b1;
    pt_valid = 1'b1;
    stream_start = cycle;

    apb_quiet_slot();
    apb_read(ADDR_DROP, data, error);
    read_cycle = stream_start + data;
    offset = read_cycle - apb_request_cycle;
    if (offset < 1 || offset > 6)
      fail($sformatf("bench: a read performed %0d cycles after its setup phase", offset));

    // saturation
    wait_cycle(stream_start + 65535 + 40);
    apb_expect(ADDR_DROP, 32'h0000_FFFF);
    repeat (30) @(negedge clk);
    apb_expect(ADDR_DROP, 32'h0000_FFFF);

    // a clear of the saturated count, then a clear while it counts up
    apb_quiet_slot();
    apb_write(ADDR_CNT_CLEAR, 32'h1);
    clear_cycle = apb_request_cycle + offset;
    apb_quiet_slot();
    apb_read(ADDR_DROP, data, error);
    if (data != 32'(apb_request_cycle + offset - 1 - clear_cycle))
      fail($sformatf("DROP_CNT reads %0d after a clear of the saturated count, expected %0d",
                     data, apb_request_cycle + offset - 1 - clear_cycle));
    apb_quiet_slot();
    apb_write(ADDR_CNT_CLEAR, 32'h1);
    clear_cycle = apb_request_cycle + offset;
    repeat (5) @(negedge clk);
    stop = cycle;
    pt_valid = 1'b0;
    pt_data = '0;
    pt_junk = 1'b0;
    expect_drop = int'(stop - 1 - clear_cycle);
    apb_read(ADDR_DROP, data, error);
    if (data == 32'(expect_drop + 1))
      fail($sformatf("DROP_CNT reads %0d, expected %0d: the drop in the cycle of the clear was counted", data, expect_drop));
    else if (data != 32'(expect_drop))
      fail($sformatf("DROP_CNT reads %0d after a clear while it counted, expected %0d", data, expect_drop));
  endtask

  task automatic run_rst_core();
    longint t0, last, release_cycle;
    int target, timeline;

    load_case("small");
    write_packet_registers(0);
    load_matrix(0, 0);

    // in the middle of the first data symbol, with the source holding its word
    target = field_pt_first[pk_field_first[0] + signal_fields(pk_ctrl[0])] + field_size[pk_field_first[0] + signal_fields(pk_ctrl[0])] / 2;
    start_packet(0, 1'b1, 1'b1, t0);
    src_abort = 1'b0;
    fork
      send_points(0, t0, SRC_GREEDY);
      begin
        while (pt_taken[target] < 0) @(negedge clk);
        @(negedge clk);
        #(clk_period * 0.3);
        if (pt_valid !== 1'b1) fail("bench: the source holds no word");
        src_abort = 1'b1;
        assert_core_reset();
        expect_drop = 1;
        #(clk_period * 6.0);
        rst_n = 1'b1;
      end
    join
    src_abort = 1'b0;
    wait_core_ready();
    apb_expect(ADDR_CTRL, 32'h0);
    check_status(1'b0);
    check_counters();

    // in the middle of a matrix set, then a start word in the first cycle after the reset
    write_packet_registers(0);
    timeline = add_timeline_packet(32'h0, 0);
    matrix_of_packet(0, 0, pk_mat_count[0]);
    fork
      send_matrix(0, 0, last);
      begin
        while (mat_count < pk_mat_count[0] / 2) @(negedge clk);
        #(clk_period * 0.1);
        assert_core_reset();
        #(clk_period * 5.0 + 1.3);
        rst_n = 1'b1;
        release_cycle = cycle;
        start_packet(timeline, 1'b0, 1'b0, t0);
        if (t0 - release_cycle > 5) fail($sformatf("start word taken %0d cycles after the reset", t0 - release_cycle));
        under_unknown = 1'b1;
      end
    join
    if (sets_short != 1) fail("bench: the tail of the set was not short");
    wait_packets_done();
    check_status(1'b0);
    check_counters();

    // in the middle of a broadcast that finds no points
    start_packet(timeline, 1'b0, 1'b0, t0);
    wait_cycle(t0 + slot_start(32'h0, 4) - 18 - 550 - 20 - broadcast_length(32'h0, 0) + 28);
    #(clk_period * 0.3);
    assert_core_reset();
    #(clk_period * 4.5);
    rst_n = 1'b1;
    wait_core_ready();
    check_counters();

    // a full set, then a whole packet
    write_packet_registers(0);
    load_matrix(0, 0);
    check_status(1'b0);
    start_packet(0, 1'b1, 1'b1, t0);
    send_points(0, t0, SRC_GREEDY);
    wait_packets_done();
    check_counters();
  endtask

  task automatic run_rst_apb();
    longint t0;
    bit [31:0] old_value, new_value, data, unused;
    bit error, done, write_done;

    load_case("small");
    write_packet_registers(0);
    load_matrix(0, 0);
    start_packet(0, 1'b1, 1'b1, t0);
    fork
      send_points(0, t0, SRC_GREEDY);
      begin
        // presetn during a write, then an access in the first pclk cycle after it
        for (int k = 0; k < 6; k++) begin
          old_value = reg_ht_csd;
          new_value = (32'h0B16_2C58 * (k + 3)) & 32'h7F7F_7F7F;
          write_done = 1'b0;
          fork
            begin
              @(negedge pclk);
              apb_transfer(1'b1, ADDR_HT_CSD, new_value, unused, error, write_done);
            end
            begin
              @(negedge pclk);
              repeat (k) @(negedge pclk);
              #(2.0 + 1.7 * k);
              assert_apb_reset();
              repeat (5) @(negedge pclk);
              presetn = 1'b1;
              apb_transfer(1'b0, ADDR_HT_CSD, 32'h0, data, error, done);
              if (!done) fail("read after presetn not answered");
            end
          join
          if (write_done ? data !== new_value : (data !== old_value && data !== new_value))
            fail($sformatf("HT_CSD reads %08h after presetn met its write (old %08h, new %08h, write %s)",
                           data, old_value, new_value, write_done ? "answered" : "cut"));
          reg_ht_csd = data;
        end

        // presetn during a read
        for (int k = 0; k < 4; k++) begin
          fork
            begin
              @(negedge pclk);
              apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, done);
              if (done && data !== RESET_ID) fail($sformatf("ID reads %08h", data));
            end
            begin
              @(negedge pclk);
              repeat (k) @(negedge pclk);
              #(4.1 + 1.3 * k);
              assert_apb_reset();
              repeat (4) @(negedge pclk);
              #(3.3);
              presetn = 1'b1;
            end
          join
          apb_expect(ADDR_ID, RESET_ID);
          apb_expect(ADDR_CTRL, reg_ctrl);
        end
      end
    join
    wait_packets_done();
    check_registers();
    check_counters();

    // the next packet with the registers of the case
    write_packet_registers(0);
    start_packet(0, 1'b1, 1'b1, t0);
    send_points(0, t0, SRC_GREEDY);
    wait_packets_done();
    check_counters();
  endtask

  task automatic run_rst_min();
    longint t0, start_cycle, length, reset_cycle, done_cycle;
    bit [31:0] old_value, new_value, data, unused;
    bit error, done, write_done, started;
    int trial;

    load_case("small");
    write_packet_registers(0);

    // length of one CTRL write in clk cycles
    start_cycle = cycle;
    apb_write(ADDR_CTRL, 32'h0000_0025);
    length = cycle - start_cycle;
    trial = 0;

    // core, APB and both resets at their shortest, starting in each cycle of the write
    for (int variant = 0; variant < 3; variant++) begin
      for (longint k = 0; k <= length + 2; k++) begin
        old_value = reg_ctrl;
        new_value = 32'h0000_0037 & (32'h11 + 32'h9 * trial);
        if (new_value == old_value || new_value == 0) new_value = old_value ^ 32'h0000_0032;
        trial++;
        started = 1'b0;
        write_done = 1'b0;
        done_cycle = -1;
        reset_cycle = -1;
        fork
          begin
            @(negedge pclk);
            start_cycle = cycle;
            started = 1'b1;
            apb_transfer(1'b1, ADDR_CTRL, new_value, unused, error, write_done);
            if (write_done) done_cycle = apb_done_cycle;
          end
          begin
            while (!started) @(negedge clk);
            wait_cycle(start_cycle + k);
            #(clk_period * 0.37);
            reset_cycle = cycle;
            if (variant != 1) assert_core_reset();
            if (variant != 0) assert_apb_reset();
            fork
              if (variant != 1) begin
                #(clk_period * 4.0);
                rst_n = 1'b1;
              end
              if (variant != 0) begin
                #(80.0);
                presetn = 1'b1;
              end
            join
          end
        join
        wait_core_ready();
        apb_read(ADDR_CTRL, data, error);
        case (variant)
          0: if (write_done && done_cycle < reset_cycle ? data !== 32'h0 : (data !== 32'h0 && data !== new_value))
               fail($sformatf("CTRL reads %08h after rst_n %0d cycles into its write of %08h", data, k, new_value));
          1: if (write_done ? data !== new_value : (data !== old_value && data !== new_value))
               fail($sformatf("CTRL reads %08h after presetn %0d cycles into its write of %08h (old %08h)",
                              data, k, new_value, old_value));
          default: if (data !== 32'h0 && data !== new_value)
               fail($sformatf("CTRL reads %08h after both resets %0d cycles into its write of %08h", data, k, new_value));
        endcase
        reg_ctrl = data;
      end
    end

    check_registers();
    check_status(1'b0);
    check_counters();
    write_packet_registers(0);
    load_matrix(0, 0);
    start_packet(0, 1'b1, 1'b1, t0);
    send_points(0, t0, SRC_GREEDY);
    wait_packets_done();
    check_counters();

    // test mode, where the reset pins drive the reset trees
    test_mode = 1'b1;
    @(negedge clk);
    #(clk_period * 0.3);
    assert_core_reset();
    assert_apb_reset();
    #(80.0);
    presetn = 1'b1;
    #(clk_period * 1.3);
    rst_n = 1'b1;
    wait_core_ready();
    check_registers();
    check_status(1'b0);
    check_counters();

    // the macros are disabled in test mode, so the packet runs after it
    test_mode = 1'b0;
    write_packet_registers(2);
    load_matrix(2, 0);
    start_packet(2, 1'b1, 1'b1, t0);
    send_points(2, t0, SRC_GREEDY);
    wait_packets_done();
    check_counters();
  endtask

  // CTRL with CHAIN_OFF: each bit alone, with the other fields, and next to unused bits
  task automatic chain_off_registers();
    bit [31:0] written[$], expected[$];
    written  = '{32'h0000_0100, 32'h0000_0200, 32'h0000_0400, 32'h0000_0800, 32'h0000_0A25,
                 32'h0000_0516, 32'h0000_0E80, 32'h0000_10F7, 32'hFFFF_F0C8, 32'hFFFF_FFFF,
                 32'h0000_0000};
    expected = '{32'h0000_0100, 32'h0000_0200, 32'h0000_0400, 32'h0000_0800, 32'h0000_0A25,
                 32'h0000_0516, 32'h0000_0E00, 32'h0000_0037, 32'h0000_0000, 32'h0000_0F37,
                 32'h0000_0000};
    apb_expect(ADDR_ID, RESET_ID);
    apb_expect(ADDR_CTRL, 32'h0);
    foreach (written[i]) begin
      apb_write(ADDR_CTRL, written[i]);
      apb_expect(ADDR_CTRL, expected[i]);
    end
    check_registers();
  endtask

  // The next packet's registers, written while packet p is on air: before its first sample for
  // packets 0 and 1, in its last slot for packet 2. During packet 1, CTRL first takes a CHAIN_OFF
  // that no packet uses, so only the last write before the start word may count.
  task automatic chain_off_change(input int p, input longint t0);
    bit [31:0] ctrl;
    ctrl = pk_ctrl[p];
    if (p == 1) begin
      apb_write(ADDR_CTRL, pk_ctrl[p + 1] ^ 32'h0000_0500);
      apb_expect(ADDR_CTRL, reg_ctrl);
    end
    if (p == 2) wait_cycle(t0 + slot_start(ctrl, first_data_slot(ctrl) + int'(pk_start[p][11:0]) - 1));
    write_packet_registers(p + 1);
    apb_expect(ADDR_CTRL, reg_ctrl);
    if (p < 2 && cycle >= t0 + slot_start(ctrl, 0))
      fail($sformatf("bench: CTRL of packet %0d written after the first sample of packet %0d", p + 1, p));
    if (!packet_open(cycle) || ck_packet[0] != p)
      fail($sformatf("bench: CTRL of packet %0d written after packet %0d closed", p + 1, p));
  endtask

  function automatic void check_latency(int p);
    longint latency;
    latency = packet_latency(p);
    $display("case %s packet %0d: latency %0d cycles", pk_case[p], pk_number[p], latency);
    if (latency > 1000) fail($sformatf("case %s packet %0d: latency %0d cycles, over 1000", pk_case[p], pk_number[p], latency));
  endfunction

  task automatic run_chain_off();
    longint t0;
    int under_before;
    bit holding;

    load_case("chain_off");
    if (pk_case.size() != 5 || pk_mat_count[0] == 0 || pk_mat_count[4] == 0 || pk_ctrl[4] != 32'h0) begin
      fail("case chain_off needs five packets, matrices with packets 0 and 4, and CTRL 0 in packet 4");
      return;
    end
    chain_off_registers();

    // one chain off
    write_packet_registers(0);
    load_matrix(0, 0);
    start_packet(0, 1'b1, 1'b1, t0);
    fork
      send_points(0, t0, SRC_GREEDY);
      chain_off_change(0, t0);
    join

    // two chains off, with two words dropped
    start_packet(1, 1'b1, 1'b1, t0);
    fork
      send_points(1, t0, SRC_ERRORS);
      chain_off_change(1, t0);
    join
    expect_drop += 2;

    // all four off, with a late run in the data symbol
    start_packet(2, 1'b1, 1'b1, t0);
    fork
      send_points(2, t0, SRC_LATE, signal_fields(pk_ctrl[2]));
      chain_off_change(2, t0);
    join
    under_before = expect_under;
    for (int g = pk_pt_first[2]; g < pk_pt_first[2] + pk_pt_count[2]; g++)
      if (pt_taken[g] > t0 + pt_due[g]) expect_under++;
    if (expect_under == under_before) fail("bench: the late source was in time");

    // shortest core reset in the HT-SIG1 of packet 3, with chain 1 off
    start_packet(3, 1'b1, 1'b1, t0);
    src_abort = 1'b0;
    fork
      send_points(3, t0, SRC_GREEDY);
      begin
        check_counters();
        for (int p = 0; p < 3; p++) check_latency(p);
        wait_cycle(t0 + slot_start(pk_ctrl[3], 4) + 37);
        #(clk_period * 0.37);
        if (ck_packet.size() == 0 || ck_packet[0] != 3) fail("bench: packet 3 is not on air at the reset");
        holding = pt_valid === 1'b1;
        src_abort = 1'b1;
        assert_core_reset();
        if (holding) expect_drop = 1;
        #(clk_period * 4.0);
        rst_n = 1'b1;
      end
    join
    src_abort = 1'b0;
    wait_core_ready();
    apb_expect(ADDR_CTRL, 32'h0);
    check_status(1'b0);
    check_counters();

    // packet 4 with CTRL left at its reset value, so every chain sends again
    write_packet_registers(4, 1'b1);
    load_matrix(4, 0);
    start_packet(4, 1'b1, 1'b1, t0);
    send_points(4, t0, SRC_GREEDY);
    wait_packets_done();
    check_latency(4);
    check_counters();
    check_registers();
    check_status(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Self-test runs

  // Both ports low for exactly the self-test, measured while no packet was open
  task automatic check_low_length(input longint expected, input string label);
    if (pt_low_length != expected || mat_low_length != expected)
      fail($sformatf("%s: pt_ready low for %0d cycles and mat_ready for %0d, expected %0d", label,
                     pt_low_length, mat_low_length, expected));
  endtask

  // First word of the set alone, so that the cycle in which it is taken is known
  task automatic send_set_split(input int p, output longint first_cycle);
    longint last;
    matrix_of_packet(p, 0, 1);
    send_matrix(0, 0, first_cycle);
    matrix_of_packet(p, 1, pk_mat_count[p] - 1);
    send_matrix(0, 0, last);
  endtask

  task automatic play_packet(input int p);
    longint t0;
    start_packet(p, 1'b1, 1'b1, t0);
    send_points(p, t0, SRC_GREEDY);
    wait_packets_done();
  endtask

  // A packet of the bench's own with no points, no data symbols and CTRL ctrl
  task automatic start_empty_packet(input bit [31:0] ctrl, output longint t0, output int p);
    p = add_timeline_packet(ctrl, 0);
    start_packet(p, 1'b0, 1'b0, t0);
    under_unknown = 1'b1;
  endtask

  function automatic longint last_sample_of(int p, longint t0);
    return t0 + smp_off[pk_smp_first[p] + pk_smp_count[p] - 1];
  endfunction

  task automatic run_bist();
    longint c, t0, first, last, target;
    int p;
    bit [31:0] data;
    bit error;

    load_case("small");
    load_case("nomatrix");
    if (pk_case.size() != 5 || pk_mat_count[0] == 0 || pk_mat_count[3] != 0) begin
      fail("cases small and nomatrix need five packets, a matrix with packet 0 and none with packet 3");
      return;
    end

    // reset values, and writes that start nothing
    apb_expect(ADDR_ID, RESET_ID);
    bist_expect_result();
    apb_write(ADDR_BIST_CTRL, 32'hFFFF_FFFE);
    apb_write(ADDR_BIST_STAT, 32'h0000_000F, 1'b1);
    apb_write(ADDR_BIST_FAIL, 32'h000F_FFFF, 1'b1);
    repeat (20) @(negedge clk);
    bist_expect_result();

    // a clean run with a matrix active in copy 1
    write_packet_registers(0);
    load_matrix(0, 0);
    check_status(1'b0);
    bist_calibrate();
    c = bist_started;
    wait_cycle(c + 30);
    bist_expect_result();
    check_status(1'b0);

    // during the run: a second start is ignored, the self-test registers refuse writes, and the
    // other registers take writes as with no packet open
    bist_request_at(c + 300, OUTCOME_IGNORED, "start while the test runs");
    apb_write(ADDR_BIST_STAT, 32'h0000_000F, 1'b1);
    apb_write(ADDR_BIST_FAIL, 32'h000F_FFFF, 1'b1);
    apb_write(ADDR_BIST_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'h0000_0F37);
    apb_write(ADDR_HT_CSD, 32'h0102_0304);
    check_registers();
    write_packet_registers(0);
    apb_write(ADDR_HT_CSD, RESET_HT_CSD);
    check_registers();
    bist_expect_result();

    // a point word and a matrix set wait at the ports and are taken in the cycle after DONE
    fork
      begin
        wait_cycle(c + 2000);
        offer_word(32'h0000_0123, 1'b1);
        expect_drop++;
        if (pt_took_cycle != c + BIST_LOW_CYCLES + 1)
          fail($sformatf("point word offered during the test taken in cycle %0d, expected %0d",
                         pt_took_cycle, c + BIST_LOW_CYCLES + 1));
      end
      begin
        wait_cycle(c + 2500);
        send_set_split(0, first);
        if (first != c + BIST_LOW_CYCLES + 1)
          fail($sformatf("matrix word offered during the test taken in cycle %0d, expected %0d",
                         first, c + BIST_LOW_CYCLES + 1));
      end
    join
    check_low_length(BIST_LOW_CYCLES, "clean run");
    $display("FIGURE selftest_cycles %0d", pt_low_length);
    bist_expect_result();
    wait_swap();
    check_status(1'b0);

    // the packet after the test, with the matrix reloaded and CTRL as written during the test
    play_packet(0);
    check_counters();

    // a start word offered during the next run opens its packet in the cycle after DONE, with the
    // matrix invalid and the registers written during the run
    bist_start(c);
    write_packet_registers(3);
    wait_cycle(c + 4000);
    start_packet(3, 1'b1, 1'b1, t0);
    if (t0 != c + BIST_LOW_CYCLES + 1)
      fail($sformatf("start word offered during the test taken in cycle %0d, expected %0d", t0, c + BIST_LOW_CYCLES + 1));
    fork
      send_points(3, t0, SRC_GREEDY);
      begin
        // refused while the packet is open, and in the cycle before its last sample
        bist_expect_result();
        bist_request_at(t0 + 3000, OUTCOME_REFUSED, "start while a packet is open");
        bist_expect_result();
        bist_request_at(last_sample_of(3, t0) - 1, OUTCOME_REFUSED, "start performed in the cycle before the last sample");
      end
    join
    wait_packets_done();
    bist_expect_result();
    check_counters();
    check_status(1'b0);

    // accepted in the cycle of the last sample, and again in the cycle in which DONE rises, so
    // that the ports stay low for two runs without a break
    apb_write(ADDR_CTRL, 32'h0);
    start_empty_packet(32'h0, t0, p);
    bist_request_at(last_sample_of(p, t0), OUTCOME_ACCEPTED, "start performed in the cycle of the last sample");
    c = bist_started;
    bist_request_at(c + BIST_LOW_CYCLES, OUTCOME_ACCEPTED, "start performed in the cycle in which DONE rises");
    bist_wait_done();
    check_low_length(2 * BIST_LOW_CYCLES, "two runs back to back");
    bist_expect_result();
    check_counters();

    // refused in the cycle in which a start word is taken
    p = add_timeline_packet(32'h0, 0);
    target = cycle + 60;
    fork
      bist_request_at(target, OUTCOME_REFUSED, "start performed in the cycle of a start word");
      begin
        wait_cycle(target - 1);
        start_packet(p, 1'b0, 1'b0, t0);
        under_unknown = 1'b1;
        if (t0 != target) fail($sformatf("bench: start word taken in cycle %0d, planned %0d", t0, target));
      end
    join
    wait_packets_done();
    check_counters();

    // refused with a matrix set partly received, in the cycle of its first word, and with its
    // swap pending; each set then completes and swaps in
    matrix_of_packet(0, 0, 100);
    send_matrix(0, 0, last);
    bist_request_at(cycle + 40, OUTCOME_REFUSED, "start with a matrix set partly received");
    matrix_of_packet(0, 100, pk_mat_count[0] - 100);
    send_matrix(0, 0, last);
    wait_swap();

    target = cycle + 60;
    fork
      bist_request_at(target, OUTCOME_REFUSED, "start performed in the cycle of a first matrix word");
      begin
        matrix_of_packet(0, 0, 1);
        send_matrix(0, target, first);
        if (first != target) fail($sformatf("bench: first matrix word taken in cycle %0d, planned %0d", first, target));
      end
    join
    matrix_of_packet(0, 1, pk_mat_count[0] - 1);
    send_matrix(0, 0, last);
    wait_swap();

    matrix_of_packet(0, 0, pk_mat_count[0] - 1);
    send_matrix(0, 0, last);
    target = cycle + 60;
    fork
      bist_request_at(target, OUTCOME_REFUSED, "start with a swap pending");
      begin
        matrix_of_packet(0, pk_mat_count[0] - 1, 1);
        send_matrix(0, target - 2, last);
        if (last != target - 2) fail($sformatf("bench: last matrix word taken in cycle %0d, planned %0d", last, target - 2));
      end
    join
    wait_swap();
    bist_expect_result();
    check_status(1'b0);
    write_packet_registers(0);
    play_packet(0);
    check_counters();

    // presetn alone in the middle of a run: the test goes on and its state reads back
    bist_start(c);
    wait_cycle(c + 3000);
    @(negedge pclk);
    assert_apb_reset();
    repeat (5) @(negedge pclk);
    presetn = 1'b1;
    bist_expect_result();
    bist_wait_done();
    check_low_length(BIST_LOW_CYCLES, "run with presetn");
    bist_expect_result();

    // rst_n alone in the middle of a run: the first access, which meets the reset, reads 0
    bist_start(c);
    wait_cycle(c + 4000);
    fork
      begin
        #(clk_period * 0.3);
        assert_core_reset();
        #(clk_period * 6.0);
        rst_n = 1'b1;
      end
      begin
        #(clk_period * 1.0);
        apb_read(ADDR_BIST_STAT, data, error);
        if (data !== 32'h0 || error) fail($sformatf("BIST_STATUS reads %08h across rst_n in a run", data));
      end
    join
    wait_core_ready();
    bist_expect_result();
    check_status(1'b0);
    check_registers();
    check_counters();

    // a whole run and a packet after the reset
    bist_start(c);
    bist_wait_done();
    bist_expect_result();
    write_packet_registers(0);
    load_matrix(0, 0);
    play_packet(0);
    check_counters();
    check_registers();
  endtask

  // Self-test runs with the faults given after the test name, each checked against exactly the
  // BIST_FAIL bits of the macros that its faults name, then a run with none and a packet
  task automatic run_bist_faults();
    longint c;
    int runs;

    load_case("small");
    runs = last_fault_run();
    if (fault_macro.size() == 0) fail("bench: no faults given");
    for (int r = 1; r <= runs + 1; r++) begin
      bist_start(c);
      wait_cycle(c + 5000);
      bist_expect_result();
      bist_wait_done();
      $display("self-test run %0d: BIST_FAIL %05h expected", bist_starts, fail_at(cycle));
      bist_expect_result();
    end
    write_packet_registers(0);
    load_matrix(0, 0);
    play_packet(0);
    check_counters();
  endtask

  // Cases that no case file can set up: a CTRL write in the cycle of a start word, SHORT_CNT in a
  // packet with chains off, and a core reset in test mode during a packet
  task automatic run_corners();
    longint c, t0, target, last;
    int p;
    bit [31:0] data;
    bit error, done;

    load_case("small");
    bist_start(c);
    bist_wait_done();

    // CTRL written in the cycle of the start word and one cycle to each side. The packet copies
    // CTRL as it stood in the cycle of its start word, so the write counts only when performed
    // in an earlier cycle.
    for (int k = -1; k <= 1; k++) begin
      apb_write(ADDR_CTRL, 32'h0);
      p = add_timeline_packet((k > 0) ? 32'h0000_0100 : 32'h0, 0);
      target = cycle + 60;
      fork
        apb_write_at(ADDR_CTRL, 32'h0000_0100, target);
        begin
          wait_cycle(target + k - 1);
          start_packet(p, 1'b0, 1'b0, t0);
          under_unknown = 1'b1;
          if (t0 != target + k) fail($sformatf("bench: start word taken in cycle %0d, planned %0d", t0, target + k));
        end
      join
      wait_packets_done();
    end
    check_counters();

    // a short matrix set dropped during a packet with chains 0 and 2 off
    apb_write(ADDR_CTRL, 32'h0000_0500);
    start_empty_packet(32'h0000_0500, t0, p);
    wait_cycle(t0 + 300);
    matrix_of_packet(0, 0, 10);
    mat_out[9][58] = 1'b1;
    send_matrix(0, 0, last);
    repeat (4) @(negedge clk);
    if (sets_short != 1) fail("bench: the short set was not dropped");
    apb_expect(ADDR_SHORT, 32'h1);
    wait_packets_done();
    check_counters();
    apb_write(ADDR_CTRL, 32'h0);

    // an access in the first pclk cycle after presetn
    @(negedge pclk);
    assert_apb_reset();
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    apb_transfer(1'b0, ADDR_ID, 32'h0, data, error, done);
    if (!done || data !== RESET_ID) fail($sformatf("ID reads %08h in the first access after presetn", data));

    // rst_n in test mode during a packet: every chain stops at once
    start_empty_packet(32'h0, t0, p);
    wait_cycle(t0 + slot_start(32'h0, 2) + 40);
    test_mode = 1'b1;
    #(clk_period * 0.3);
    assert_core_reset();
    #(clk_period * 4.0);
    rst_n = 1'b1;
    wait_core_ready();
    test_mode = 1'b0;
    repeat (1200) @(negedge clk);
    check_registers();
    check_counters();

    // and a packet after it
    write_packet_registers(0);
    load_matrix(0, 0);
    play_packet(0);
    check_counters();
  endtask

  // test_mode raised and lowered in the time step of a rising clk edge, with the macros idle, then
  // a self-test run and a packet
  task automatic run_test_mode_edges();
    longint c;

    load_case("small");

    // both resets at their shortest
    @(negedge clk);
    #(clk_period * 0.3);
    assert_core_reset();
    assert_apb_reset();
    fork
      begin
        #(clk_period * 4.0);
        rst_n = 1'b1;
      end
      begin
        #(80.0);
        presetn = 1'b1;
      end
    join
    wait_core_ready();
    repeat (10) @(posedge clk);

    // A nonblocking assignment lands after every register of the edge, so the enable changes in
    // the same time step as a change launched by the wrapper's enable register.
    test_mode <= 1'b1;
    repeat (50) @(posedge clk);
    test_mode <= 1'b0;

    // a whole self-test run and a packet after it
    bist_start(c);
    bist_wait_done();
    check_low_length(BIST_LOW_CYCLES, "run after test mode");
    bist_expect_result();
    write_packet_registers(0);
    load_matrix(0, 0);
    play_packet(0);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  // Case data, counters and test mode back to their start, for the next test of a run
  task automatic clear_bench();
    pk_case.delete(); pk_number.delete(); pk_ctrl.delete(); pk_start.delete();
    pk_reg_first.delete(); pk_reg_count.delete(); pk_mat_first.delete(); pk_mat_count.delete();
    pk_pt_first.delete(); pk_pt_count.delete(); pk_smp_first.delete(); pk_smp_count.delete();
    pk_field_first.delete(); pk_field_count.delete(); pk_timeline_only.delete(); pk_t0.delete();
    reg_addr.delete(); reg_data.delete(); mat_word.delete(); pt_word.delete(); pt_open.delete();
    pt_due.delete(); pt_taken.delete(); smp_off.delete(); smp_val.delete(); alt_val.delete();
    field_pt_first.delete(); field_size.delete(); field_open.delete(); mat_out.delete();
    late_points = 0;
    test_mode = 1'b0;
  endtask

  task automatic run_test(input string name);
    watchdog_cycles = 60000;
    test_start_cycle = cycle;
    case (name)
      "workload": begin
        run_case("workload");
        if (errors == 0) print_figures(0);
      end
      "gf20": begin
        run_case("gf20");
        run_case("streams20");
      end
      "mixed40":   run_case("mixed40");
      "nomatrix": begin
        watchdog_cycles = 90000;
        run_case("nomatrix");
        run_long_packet();
      end
      "fullscale": run_case("fullscale");
      "ht40":      run_case("ht40");
      "swap": begin
        watchdog_cycles = 500000;
        run_swap();
      end
      "jit":       run_jit();
      "errors": begin
        watchdog_cycles = 200000;
        run_errors();
      end
      "rst_core":  run_rst_core();
      "rst_apb":   run_rst_apb();
      "rst_min":   run_rst_min();
      "chain_off": run_chain_off();
      "bist": begin
        watchdog_cycles = 200000;
        run_bist();
      end
      "bist_faults": begin
        watchdog_cycles = 200000;
        run_bist_faults();
      end
      "corners":   run_corners();
      "test_mode_edges": run_test_mode_edges();
      default:     fail({"unknown test ", name});
    endcase
  endtask

  // +test=NAME[+NAME...][/FAULTS]: the tests run one after the other, each from power-on, so
  // that a run of sign-off can hold several. The SRAM models read FAULTS and the fault files too.
  initial begin : main
    string names[$], name;
    int slash;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = random_state ^ (32'(seed) * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1;
    pclk_phase = real'((seed * 7919) % 20000) / 1000.0;
    for (int k = 0; k < 7; k++) rxf_history[k] = '0;
    $display("run %s, seed %0d, clk %0.3f ns, pclk phase %0.3f ns", test_name, seed, clk_period, pclk_phase);

    slash = test_name.len();
    for (int i = test_name.len() - 1; i >= 0; i--) if (test_name[i] == "/") slash = i;
    if (slash < test_name.len()) read_faults(test_name.substr(slash + 1, test_name.len() - 1));
    name = "";
    for (int i = 0; i <= slash; i++)
      if (i == slash || test_name[i] == "+") begin
        if (name.len() > 0) begin
          names.push_back(name);
          read_fault_file(name);
        end
        name = "";
      end else begin
        name = {name, test_name.substr(i, i)};
      end

    run_clocks();
    foreach (names[n]) begin
      if (n > 0) begin
        repeat (20) @(negedge clk);
        clear_bench();
        $display("next test %s at cycle %0d", names[n], cycle);
      end
      power_on();
      run_test(names[n]);
    end
    repeat (4) @(negedge clk);
    $display("%0d packets, %0d samples checked on four chains, %0d cycles", packets_done, samples_checked, cycle);
    finish_run();
  end

endmodule
