diff --git a/design.json b/design.json
index 81b72bd..56df1ec 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
    "+test=errors",
    "+test=rst_core",
    "+test=rst_apb",
-   "+test=rst_min"
+   "+test=rst_min",
+   "+test=chain_off"
   ],
   "timescale": "1ns/1ps"
  },
diff --git a/rtl/smap.sv b/rtl/smap.sv
index 42f71eb..c24dbfc 100644
--- a/rtl/smap.sv
+++ b/rtl/smap.sv
@@ -59,6 +59,7 @@ module smap (
   logic        ctrl_bw40;
   logic        ctrl_sgi;
   logic [1:0]  ctrl_nsts_m1;
+  logic [3:0]  ctrl_chain_off;
   logic [27:0] ht_csd;
   logic [15:0] leg_csd;
   logic [9:0]  mat_size;
@@ -78,6 +79,7 @@ module smap (
   logic        pkt_bw40;
   logic        pkt_sgi;
   logic [1:0]  pkt_nsts_m1;
+  logic [3:0]  pkt_chain_off;
   logic [11:0] pkt_symbols;
   logic [27:0] pkt_ht_csd;
   logic [15:0] pkt_leg_csd;
@@ -248,6 +250,7 @@ module smap (
     .ctrl_bw40       (ctrl_bw40),
     .ctrl_sgi        (ctrl_sgi),
     .ctrl_nsts_m1    (ctrl_nsts_m1),
+    .ctrl_chain_off  (ctrl_chain_off),
     .ht_csd          (ht_csd),
     .leg_csd         (leg_csd),
     .mat_size        (mat_size),
@@ -363,6 +366,7 @@ module smap (
     .ctrl_bw40          (ctrl_bw40),
     .ctrl_sgi           (ctrl_sgi),
     .ctrl_nsts_m1       (ctrl_nsts_m1),
+    .ctrl_chain_off     (ctrl_chain_off),
     .ht_csd             (ht_csd),
     .leg_csd            (leg_csd),
     .packet_open        (packet_open),
@@ -372,6 +376,7 @@ module smap (
     .pkt_bw40           (pkt_bw40),
     .pkt_sgi            (pkt_sgi),
     .pkt_nsts_m1        (pkt_nsts_m1),
+    .pkt_chain_off      (pkt_chain_off),
     .pkt_symbols        (pkt_symbols),
     .pkt_ht_csd         (pkt_ht_csd),
     .pkt_leg_csd        (pkt_leg_csd),
@@ -478,6 +483,7 @@ module smap (
     .in_mw_data      (mw_data),
     .in_mw_swap      (mw_swap),
     .in_cfg_lcs      (pkt_leg_csd[3:0]),
+    .chain_off       (pkt_chain_off[0]),
     .bc_valid        (ch_bc_valid[0]),
     .bc_point        (ch_bc_point[0]),
     .bc_bin          (ch_bc_bin[0]),
@@ -528,6 +534,7 @@ module smap (
     .in_mw_data      (mw_data),
     .in_mw_swap      (mw_swap),
     .in_cfg_lcs      (pkt_leg_csd[7:4]),
+    .chain_off       (pkt_chain_off[1]),
     .bc_valid        (ch_bc_valid[1]),
     .bc_point        (ch_bc_point[1]),
     .bc_bin          (ch_bc_bin[1]),
@@ -578,6 +585,7 @@ module smap (
     .in_mw_data      (mw_data),
     .in_mw_swap      (mw_swap),
     .in_cfg_lcs      (pkt_leg_csd[11:8]),
+    .chain_off       (pkt_chain_off[2]),
     .bc_valid        (ch_bc_valid[2]),
     .bc_point        (ch_bc_point[2]),
     .bc_bin          (ch_bc_bin[2]),
@@ -628,6 +636,7 @@ module smap (
     .in_mw_data      (mw_data),
     .in_mw_swap      (mw_swap),
     .in_cfg_lcs      (pkt_leg_csd[15:12]),
+    .chain_off       (pkt_chain_off[3]),
     .bc_valid        (ch_bc_valid[3]),
     .bc_point        (ch_bc_point[3]),
     .bc_bin          (ch_bc_bin[3]),
diff --git a/rtl/smap_branch.sv b/rtl/smap_branch.sv
index 264c0e8..53dd117 100644
--- a/rtl/smap_branch.sv
+++ b/rtl/smap_branch.sv
@@ -26,6 +26,7 @@ module smap_branch (
   input  logic [47:0] in_mw_data,
   input  logic        in_mw_swap,
   input  logic [3:0]  in_cfg_lcs,
+  input  logic        chain_off,
 
   output logic        bc_valid,
   output logic [23:0] bc_point,
@@ -94,7 +95,7 @@ module smap_branch (
       bc_valid <= in_bc_valid;
       bc_map_start <= in_bc_map_start;
       bc_xf_start <= in_bc_xf_start;
-      bc_rd_start <= in_bc_rd_start;
+      bc_rd_start <= in_bc_rd_start && !chain_off;
       mw_valid <= in_mw_valid;
       mw_swap <= in_mw_swap;
     end
diff --git a/rtl/smap_regs.sv b/rtl/smap_regs.sv
index df3f3ed..f3da730 100644
--- a/rtl/smap_regs.sv
+++ b/rtl/smap_regs.sv
@@ -20,6 +20,7 @@ module smap_regs (
   output logic        ctrl_bw40,
   output logic        ctrl_sgi,
   output logic [1:0]  ctrl_nsts_m1,
+  output logic [3:0]  ctrl_chain_off,
   output logic [27:0] ht_csd,
   output logic [15:0] leg_csd,
   output logic [9:0]  mat_size,
@@ -49,11 +50,11 @@ module smap_regs (
   localparam logic [9:0] ADDR_PKT_CNT = 10'h00A;
   localparam logic [9:0] ADDR_CNT_CLEAR = 10'h00B;
 
-  localparam logic [31:0] ID_VALUE = 32'h534D_0001;
+  localparam logic [31:0] ID_VALUE = 32'h534D_0002;
 
   localparam int COUNTERS = 5;
 
-  logic [4:0]  ctrl;
+  logic [8:0]  ctrl;
   logic [31:0] read_value;
   logic        read_error;
   logic        write_ctrl;
@@ -97,9 +98,9 @@ module smap_regs (
   // configuration
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ctrl <= 5'd0;
+      ctrl <= 9'd0;
     end else if (write_ctrl) begin
-      ctrl <= {acc_wdata[5:4], acc_wdata[2:0]};
+      ctrl <= {acc_wdata[11:8], acc_wdata[5:4], acc_wdata[2:0]};
     end
   end
 
@@ -154,6 +155,7 @@ module smap_regs (
   assign ctrl_bw40 = ctrl[1];
   assign ctrl_sgi = ctrl[2];
   assign ctrl_nsts_m1 = ctrl[4:3];
+  assign ctrl_chain_off = ctrl[8:5];
 
   // event counters, saturating
   assign count_up = {inc_pkt, inc_nomat, inc_short, inc_under, inc_drop};
@@ -185,7 +187,7 @@ module smap_regs (
     read_error = 1'b0;
     case (acc_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_CTRL: read_value = {26'd0, ctrl[4:3], 1'b0, ctrl[2:0]};
+      ADDR_CTRL: read_value = {20'd0, ctrl[8:5], 2'd0, ctrl[4:3], 1'b0, ctrl[2:0]};
       ADDR_HT_CSD: read_value = {1'b0, ht_csd[27:21], 1'b0, ht_csd[20:14], 1'b0, ht_csd[13:7], 1'b0, ht_csd[6:0]};
       ADDR_LEG_CSD: read_value = {16'd0, leg_csd};
       ADDR_MAT_SIZE: read_value = {22'd0, mat_size};
diff --git a/rtl/smap_sequencer.sv b/rtl/smap_sequencer.sv
index 332c1d0..884ae12 100644
--- a/rtl/smap_sequencer.sv
+++ b/rtl/smap_sequencer.sv
@@ -15,6 +15,7 @@ module smap_sequencer (
   input  logic        ctrl_bw40,
   input  logic        ctrl_sgi,
   input  logic [1:0]  ctrl_nsts_m1,
+  input  logic [3:0]  ctrl_chain_off,
   input  logic [27:0] ht_csd,
   input  logic [15:0] leg_csd,
 
@@ -26,6 +27,7 @@ module smap_sequencer (
   output logic        pkt_bw40,
   output logic        pkt_sgi,
   output logic [1:0]  pkt_nsts_m1,
+  output logic [3:0]  pkt_chain_off,
   output logic [11:0] pkt_symbols,
   output logic [27:0] pkt_ht_csd,
   output logic [15:0] pkt_leg_csd,
@@ -154,6 +156,7 @@ module smap_sequencer (
       pkt_bw40 <= 1'b0;
       pkt_sgi <= 1'b0;
       pkt_nsts_m1 <= 2'd0;
+      pkt_chain_off <= 4'd0;
       pkt_symbols <= 12'd0;
       pkt_ht_csd <= 28'd0;
       pkt_leg_csd <= 16'd0;
@@ -162,6 +165,7 @@ module smap_sequencer (
       pkt_bw40 <= ctrl_bw40;
       pkt_sgi <= ctrl_sgi;
       pkt_nsts_m1 <= ctrl_nsts_m1;
+      pkt_chain_off <= ctrl_chain_off;
       pkt_symbols <= start_symbols;
       pkt_ht_csd <= ht_csd;
       pkt_leg_csd <= leg_csd;
diff --git a/tb/smap_tb.sv b/tb/smap_tb.sv
index 6e33b51..2a9ed96 100644
--- a/tb/smap_tb.sv
+++ b/tb/smap_tb.sv
@@ -80,7 +80,7 @@ module smap_tb;
   localparam bit [11:0] ADDR_PKT       = 12'h028;
   localparam bit [11:0] ADDR_CNT_CLEAR = 12'h02C;
 
-  localparam bit [31:0] RESET_ID       = 32'h534D_0001;
+  localparam bit [31:0] RESET_ID       = 32'h534D_0002;
   localparam bit [31:0] RESET_HT_CSD   = 32'h1808_1000;
   localparam bit [31:0] RESET_LEG_CSD  = 32'h0000_3210;
   localparam bit [31:0] RESET_MAT_SIZE = 32'h0000_0390;
@@ -575,6 +575,15 @@ module smap_tb;
     ck_index = 0;
   endfunction
 
+  // Chains that send the packet's samples, from CHAIN_OFF in its copy of CTRL
+  function automatic bit [3:0] chains_on(int p);
+    return ~pk_ctrl[p][11:8];
+  endfunction
+
+  function automatic bit [3:0] head_chains_on();
+    return (ck_packet.size() > 0) ? chains_on(ck_packet[0]) : 4'hF;
+  endfunction
+
   function automatic string hex24(bit [95:0] v, int chain);
     return $sformatf("%06h", v[chain * 24 +: 24]);
   endfunction
@@ -602,8 +611,11 @@ module smap_tb;
                        pk_case[p], pk_number[p], offset, (i < last) ? smp_off[i] : -1));
       return;
     end
-    if (valid == 4'h0) begin
+    if (valid == 4'h0 && chains_on(p) != 4'h0) begin
       fail($sformatf("case %s packet %0d: missing sample at offset %0d", pk_case[p], pk_number[p], offset));
+    end else if (valid != chains_on(p)) begin
+      fail($sformatf("case %s packet %0d: smp_valid is %b at offset %0d, expected %b from CHAIN_OFF %h",
+                     pk_case[p], pk_number[p], valid, offset, chains_on(p), pk_ctrl[p][11:8]));
     end else if (ck_data[0] && !(c >= ck_skip_from[0] && c < ck_skip_to[0])) begin
       use_alt = ck_alt[0];
       want = use_alt ? alt_val[i] : smp_val[i];
@@ -722,7 +734,8 @@ module smap_tb;
       if ($isunknown({pt_ready, mat_ready, smp0_valid, smp1_valid, smp2_valid, smp3_valid,
                       smp0_data, smp1_data, smp2_data, smp3_data, scan_out}))
         fail("unknown value on an output of the core");
-      if (valid != 4'h0 && valid != 4'hF) fail($sformatf("chains disagree on smp_valid: %b", valid));
+      if (valid != 4'h0 && valid != head_chains_on())
+        fail($sformatf("chains disagree on smp_valid: %b, chains on %b", valid, head_chains_on()));
       for (int chain = 0; chain < 4; chain++)
         if (!valid[chain] && data[chain * 24 +: 24] !== 24'h0)
           fail($sformatf("smp%0d_data is %h while smp%0d_valid is low", chain, data[chain * 24 +: 24], chain));
@@ -788,7 +801,7 @@ module smap_tb;
 
   function automatic void register_written(bit [11:0] addr, bit [31:0] data);
     case ({addr[11:2], 2'b00})
-      ADDR_CTRL:     reg_ctrl = data & 32'h0000_0037;
+      ADDR_CTRL:     reg_ctrl = data & 32'h0000_0F37;
       ADDR_HT_CSD:   reg_ht_csd = data & 32'h7F7F_7F7F;
       ADDR_LEG_CSD:  reg_leg_csd = data & 32'h0000_FFFF;
       ADDR_MAT_SIZE: begin
@@ -880,9 +893,9 @@ module smap_tb;
                      addr, data, error, expected, expect_error));
   endtask
 
-  task automatic write_packet_registers(input int p);
+  task automatic write_packet_registers(input int p, input bit skip_ctrl = 1'b0);
     for (int i = pk_reg_first[p]; i < pk_reg_first[p] + pk_reg_count[p]; i++)
-      apb_write(reg_addr[i], reg_data[i]);
+      if (!(skip_ctrl && reg_addr[i] == ADDR_CTRL)) apb_write(reg_addr[i], reg_data[i]);
   endtask
 
   task automatic check_registers();
@@ -1176,22 +1189,30 @@ module smap_tb;
     wait_packets_done();
   endtask
 
-  task automatic print_figures(input int p);
+  // Longest time from the last point of a field to its first sample
+  function automatic longint packet_latency(int p);
     bit [31:0] ctrl;
-    int symbols, first, last, f_slot;
-    longint t0, latency, gap;
-    real symbol_cycles;
+    int last;
+    longint latency, gap;
     ctrl = pk_ctrl[p];
-    symbols = int'(pk_start[p][11:0]);
-    t0 = pk_t0[p];
-    first = first_data_slot(ctrl);
     latency = 0;
     for (int f = 0; f < pk_field_count[p]; f++) begin
-      f_slot = field_slot(ctrl, f);
       last = field_pt_first[pk_field_first[p] + f] + field_size[pk_field_first[p] + f] - 1;
-      gap = t0 + slot_start(ctrl, f_slot) - pt_taken[last];
+      gap = pk_t0[p] + slot_start(ctrl, field_slot(ctrl, f)) - pt_taken[last];
       if (gap > latency) latency = gap;
     end
+    return latency;
+  endfunction
+
+  task automatic print_figures(input int p);
+    bit [31:0] ctrl;
+    int symbols, first;
+    longint latency;
+    real symbol_cycles;
+    ctrl = pk_ctrl[p];
+    symbols = int'(pk_start[p][11:0]);
+    first = first_data_slot(ctrl);
+    latency = packet_latency(p);
     if (symbols > 0) begin
       symbol_cycles = real'(slot_start(ctrl, first + symbols) - slot_start(ctrl, first)) / real'(symbols);
       if (symbol_cycles == real'(longint'(symbol_cycles))) $display("FIGURE symbol_cycles %0d", longint'(symbol_cycles));
@@ -1926,6 +1947,127 @@ module smap_tb;
     test_mode = 1'b0;
   endtask
 
+  // CTRL with CHAIN_OFF: each bit alone, with the other fields, and next to unused bits
+  task automatic chain_off_registers();
+    bit [31:0] written[$], expected[$];
+    written  = '{32'h0000_0100, 32'h0000_0200, 32'h0000_0400, 32'h0000_0800, 32'h0000_0A25,
+                 32'h0000_0516, 32'h0000_0E80, 32'h0000_10F7, 32'hFFFF_F0C8, 32'hFFFF_FFFF,
+                 32'h0000_0000};
+    expected = '{32'h0000_0100, 32'h0000_0200, 32'h0000_0400, 32'h0000_0800, 32'h0000_0A25,
+                 32'h0000_0516, 32'h0000_0E00, 32'h0000_0037, 32'h0000_0000, 32'h0000_0F37,
+                 32'h0000_0000};
+    apb_expect(ADDR_ID, RESET_ID);
+    apb_expect(ADDR_CTRL, 32'h0);
+    foreach (written[i]) begin
+      apb_write(ADDR_CTRL, written[i]);
+      apb_expect(ADDR_CTRL, expected[i]);
+    end
+    check_registers();
+  endtask
+
+  // The next packet's registers, written while packet p is on air: before its first sample for
+  // packets 0 and 1, in its last slot for packet 2. During packet 1, CTRL first takes a CHAIN_OFF
+  // that no packet uses, so only the last write before the start word may count.
+  task automatic chain_off_change(input int p, input longint t0);
+    bit [31:0] ctrl;
+    ctrl = pk_ctrl[p];
+    if (p == 1) begin
+      apb_write(ADDR_CTRL, pk_ctrl[p + 1] ^ 32'h0000_0500);
+      apb_expect(ADDR_CTRL, reg_ctrl);
+    end
+    if (p == 2) wait_cycle(t0 + slot_start(ctrl, first_data_slot(ctrl) + int'(pk_start[p][11:0]) - 1));
+    write_packet_registers(p + 1);
+    apb_expect(ADDR_CTRL, reg_ctrl);
+    if (p < 2 && cycle >= t0 + slot_start(ctrl, 0))
+      fail($sformatf("bench: CTRL of packet %0d written after the first sample of packet %0d", p + 1, p));
+    if (!packet_open(cycle) || ck_packet[0] != p)
+      fail($sformatf("bench: CTRL of packet %0d written after packet %0d closed", p + 1, p));
+  endtask
+
+  function automatic void check_latency(int p);
+    longint latency;
+    latency = packet_latency(p);
+    $display("case %s packet %0d: latency %0d cycles", pk_case[p], pk_number[p], latency);
+    if (latency > 1000) fail($sformatf("case %s packet %0d: latency %0d cycles, over 1000", pk_case[p], pk_number[p], latency));
+  endfunction
+
+  task automatic run_chain_off();
+    longint t0;
+    int under_before;
+    bit holding;
+
+    load_case("chain_off");
+    if (pk_case.size() != 5 || pk_mat_count[0] == 0 || pk_mat_count[4] == 0 || pk_ctrl[4] != 32'h0) begin
+      fail("case chain_off needs five packets, matrices with packets 0 and 4, and CTRL 0 in packet 4");
+      return;
+    end
+    chain_off_registers();
+
+    // one chain off
+    write_packet_registers(0);
+    load_matrix(0, 0);
+    start_packet(0, 1'b1, 1'b1, t0);
+    fork
+      send_points(0, t0, SRC_GREEDY);
+      chain_off_change(0, t0);
+    join
+
+    // two chains off, with two words dropped
+    start_packet(1, 1'b1, 1'b1, t0);
+    fork
+      send_points(1, t0, SRC_ERRORS);
+      chain_off_change(1, t0);
+    join
+    expect_drop += 2;
+
+    // all four off, with a late run in the data symbol
+    start_packet(2, 1'b1, 1'b1, t0);
+    fork
+      send_points(2, t0, SRC_LATE, signal_fields(pk_ctrl[2]));
+      chain_off_change(2, t0);
+    join
+    under_before = expect_under;
+    for (int g = pk_pt_first[2]; g < pk_pt_first[2] + pk_pt_count[2]; g++)
+      if (pt_taken[g] > t0 + pt_due[g]) expect_under++;
+    if (expect_under == under_before) fail("bench: the late source was in time");
+
+    // shortest core reset in the HT-SIG1 of packet 3, with chain 1 off
+    start_packet(3, 1'b1, 1'b1, t0);
+    src_abort = 1'b0;
+    fork
+      send_points(3, t0, SRC_GREEDY);
+      begin
+        check_counters();
+        for (int p = 0; p < 3; p++) check_latency(p);
+        wait_cycle(t0 + slot_start(pk_ctrl[3], 4) + 37);
+        #(clk_period * 0.37);
+        if (ck_packet.size() == 0 || ck_packet[0] != 3) fail("bench: packet 3 is not on air at the reset");
+        holding = pt_valid === 1'b1;
+        src_abort = 1'b1;
+        assert_core_reset();
+        if (holding) expect_drop = 1;
+        #(clk_period * 4.0);
+        rst_n = 1'b1;
+      end
+    join
+    src_abort = 1'b0;
+    wait_core_ready();
+    apb_expect(ADDR_CTRL, 32'h0);
+    check_status(1'b0);
+    check_counters();
+
+    // packet 4 with CTRL left at its reset value, so every chain sends again
+    write_packet_registers(4, 1'b1);
+    load_matrix(4, 0);
+    start_packet(4, 1'b1, 1'b1, t0);
+    send_points(4, t0, SRC_GREEDY);
+    wait_packets_done();
+    check_latency(4);
+    check_counters();
+    check_registers();
+    check_status(1'b0);
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main
 
@@ -1970,6 +2112,7 @@ module smap_tb;
       "rst_core":  run_rst_core();
       "rst_apb":   run_rst_apb();
       "rst_min":   run_rst_min();
+      "chain_off": run_chain_off();
       default:     fail({"unknown test ", test_name});
     endcase
     repeat (4) @(negedge clk);
