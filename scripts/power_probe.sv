// Workload counts for the power estimate, read from the locked bench by hierarchical reference
module power_probe;

  localparam int WIDE = 1024;

  smap_tb smap_tb ();

  string counts_path = "power_counts.txt";

  // register groups
  string             group_keys[$];
  string             group_enable[string];
  int                group_bits[string];
  int                group_enables[string];
  longint            group_slots[string];
  longint            group_low[string];
  longint            group_toggles[string];
  longint            group_toggles_low[string];
  logic [WIDE-1:0]   group_last[string];
  logic [WIDE-1:0]   group_hold[string];

  // SRAM ports
  string             port_keys[$];
  longint            port_cycles[string];
  longint            port_enabled[string];
  longint            port_reads[string];
  longint            port_writes[string];
  longint            port_repeats[string];
  longint            port_discarded[string];
  longint            port_states[string][8];
  string             port_pins[string];
  bit                read_open[string];
  logic [7:0]        read_address[string];
  bit                macro_written[string];

  longint            cycles = 0;

  // Registers that now load every cycle, with the enable they could have.
  // A change at one edge is charged to the enable seen at the edge before.
  function automatic void watch_split(input string level, input string name, input string enable,
                                      input int bits, input int enables, input logic [31:0] high,
                                      input logic [WIDE-1:0] value);
    string key;
    logic [WIDE-1:0] changed;
    logic [WIDE-1:0] hold;
    int per_enable;
    int count_high;
    key = {level, " ", name};
    // Signed registers arrive sign-extended.
    value = value & ({WIDE{1'b1}} >> (WIDE - bits));
    per_enable = bits / enables;
    hold = '0;
    count_high = 0;
    for (int e = 0; e < enables; e++) begin
      if (high[e] === 1'b1)
        count_high++;
      else
        for (int b = 0; b < per_enable; b++)
          hold[e * per_enable + b] = 1'b1;
    end
    if (!group_bits.exists(key)) begin
      group_keys.push_back(key);
      group_enable[key] = enable;
      group_bits[key] = bits;
      group_enables[key] = enables;
      group_slots[key] = 0;
      group_low[key] = 0;
      group_toggles[key] = 0;
      group_toggles_low[key] = 0;
    end else begin
      changed = value ^ group_last[key];
      group_toggles[key] += $countones(changed);
      group_toggles_low[key] += $countones(changed & group_hold[key]);
    end
    group_slots[key] += enables;
    group_low[key] += enables - count_high;
    group_last[key] = value;
    group_hold[key] = hold;
  endfunction

  function automatic void watch(input string level, input string name, input string enable,
                                input int bits, input logic high, input logic [WIDE-1:0] value);
    watch_split(level, name, enable, bits, 1, {31'd0, high}, value);
  endfunction

  // One port of a macro. Reads are counted as the bench's macro models perform
  // them. A read repeats when the port read the same address last time and no
  // port of the macro has written since.
  function automatic void port(input string level, input string macro, input string letter,
                               input logic men, input logic wen, input logic ren,
                               input logic [7:0] address, input logic discarded);
    string key;
    bit read;
    bit write;
    key = {level, " ", macro, " ", letter};
    if (!port_cycles.exists(key)) begin
      port_keys.push_back(key);
      port_cycles[key] = 0;
      port_enabled[key] = 0;
      port_reads[key] = 0;
      port_writes[key] = 0;
      port_repeats[key] = 0;
      port_discarded[key] = 0;
      for (int s = 0; s < 8; s++) port_states[key][s] = 0;
      port_pins[key] = $sformatf("%s_MEN,%s_WEN,%s_REN", letter, letter, letter);
      read_open[key] = 1'b0;
      macro_written[{level, " ", macro}] = 1'b0;
    end
    port_cycles[key]++;
    if (!$isunknown({men, wen, ren})) port_states[key][{men, wen, ren}]++;
    write = men === 1'b1 && wen === 1'b1;
    read = men === 1'b1 && wen === 1'b0 && ren === 1'b1;
    if (men === 1'b1) port_enabled[key]++;
    if (write) begin
      port_writes[key]++;
      macro_written[{level, " ", macro}] = 1'b1;
    end
    if (read) begin
      port_reads[key]++;
      if (read_open[key] && read_address[key] === address && !macro_written[{level, " ", macro}])
        port_repeats[key]++;
      else if (discarded === 1'b1)
        port_discarded[key]++;
      read_open[key] = 1'b1;
      read_address[key] = address;
    end
  endfunction

  // A write ends every port's run of repeated reads on that macro.
  function automatic void settle_writes();
    foreach (port_keys[k]) begin
      string macro_key;
      macro_key = port_keys[k].substr(0, port_keys[k].len() - 3);
      if (macro_written[macro_key]) read_open[port_keys[k]] = 1'b0;
    end
    foreach (macro_written[m]) macro_written[m] = 1'b0;
  endfunction

  // reads of the last cycle, for registers loaded from a macro output
  logic [1:0] chain_read_a = '0;
  logic [1:0] chain_read_b = '0;
  logic [1:0] copy_read = '0;
  logic [3:0] bank_read_last = '0;
  logic [WIDE-1:0] words;

  always @(posedge smap_tb.dut.clk) begin
    cycles++;

    // The partition's sign-off run measured u_chain0, so its counts come from that instance.

    // partition SRAM ports
    port("smap_chain", "u_matrix.u_copy0.u_macro", "A", smap_tb.dut.u_chain0.u_matrix.u_copy0.u_macro.A_MEN,
         smap_tb.dut.u_chain0.u_matrix.u_copy0.u_macro.A_WEN, smap_tb.dut.u_chain0.u_matrix.u_copy0.u_macro.A_REN,
         smap_tb.dut.u_chain0.u_matrix.u_copy0.u_macro.A_ADDR, 1'b0);
    port("smap_chain", "u_matrix.u_copy1.u_macro", "A", smap_tb.dut.u_chain0.u_matrix.u_copy1.u_macro.A_MEN,
         smap_tb.dut.u_chain0.u_matrix.u_copy1.u_macro.A_WEN, smap_tb.dut.u_chain0.u_matrix.u_copy1.u_macro.A_REN,
         smap_tb.dut.u_chain0.u_matrix.u_copy1.u_macro.A_ADDR, 1'b0);
    port("smap_chain", "g_bank[0].u_sram.u_macro", "A", smap_tb.dut.u_chain0.g_bank[0].u_sram.u_macro.A_MEN,
         smap_tb.dut.u_chain0.g_bank[0].u_sram.u_macro.A_WEN, smap_tb.dut.u_chain0.g_bank[0].u_sram.u_macro.A_REN,
         smap_tb.dut.u_chain0.g_bank[0].u_sram.u_macro.A_ADDR, 1'b0);
    port("smap_chain", "g_bank[0].u_sram.u_macro", "B", smap_tb.dut.u_chain0.g_bank[0].u_sram.u_macro.B_MEN,
         smap_tb.dut.u_chain0.g_bank[0].u_sram.u_macro.B_WEN, smap_tb.dut.u_chain0.g_bank[0].u_sram.u_macro.B_REN,
         smap_tb.dut.u_chain0.g_bank[0].u_sram.u_macro.B_ADDR, 1'b0);
    port("smap_chain", "g_bank[1].u_sram.u_macro", "A", smap_tb.dut.u_chain0.g_bank[1].u_sram.u_macro.A_MEN,
         smap_tb.dut.u_chain0.g_bank[1].u_sram.u_macro.A_WEN, smap_tb.dut.u_chain0.g_bank[1].u_sram.u_macro.A_REN,
         smap_tb.dut.u_chain0.g_bank[1].u_sram.u_macro.A_ADDR, 1'b0);
    port("smap_chain", "g_bank[1].u_sram.u_macro", "B", smap_tb.dut.u_chain0.g_bank[1].u_sram.u_macro.B_MEN,
         smap_tb.dut.u_chain0.g_bank[1].u_sram.u_macro.B_WEN, smap_tb.dut.u_chain0.g_bank[1].u_sram.u_macro.B_REN,
         smap_tb.dut.u_chain0.g_bank[1].u_sram.u_macro.B_ADDR, 1'b0);

    // top SRAM ports
    // A point read that the broadcast does not take is discarded.
    port("smap", "u_bank0.u_macro", "A", smap_tb.dut.u_bank0.u_macro.A_MEN, smap_tb.dut.u_bank0.u_macro.A_WEN,
         smap_tb.dut.u_bank0.u_macro.A_REN, smap_tb.dut.u_bank0.u_macro.A_ADDR, 1'b0);
    port("smap", "u_bank0.u_macro", "B", smap_tb.dut.u_bank0.u_macro.B_MEN, smap_tb.dut.u_bank0.u_macro.B_WEN,
         smap_tb.dut.u_bank0.u_macro.B_REN, smap_tb.dut.u_bank0.u_macro.B_ADDR,
         !(smap_tb.dut.u_broadcast.have_point && smap_tb.dut.u_broadcast.read_key < smap_tb.dut.u_broadcast.progress_d2));
    port("smap", "u_bank1.u_macro", "A", smap_tb.dut.u_bank1.u_macro.A_MEN, smap_tb.dut.u_bank1.u_macro.A_WEN,
         smap_tb.dut.u_bank1.u_macro.A_REN, smap_tb.dut.u_bank1.u_macro.A_ADDR, 1'b0);
    port("smap", "u_bank1.u_macro", "B", smap_tb.dut.u_bank1.u_macro.B_MEN, smap_tb.dut.u_bank1.u_macro.B_WEN,
         smap_tb.dut.u_bank1.u_macro.B_REN, smap_tb.dut.u_bank1.u_macro.B_ADDR,
         !(smap_tb.dut.u_broadcast.have_point && smap_tb.dut.u_broadcast.read_key < smap_tb.dut.u_broadcast.progress_d2));
    port("smap", "u_bank2.u_macro", "A", smap_tb.dut.u_bank2.u_macro.A_MEN, smap_tb.dut.u_bank2.u_macro.A_WEN,
         smap_tb.dut.u_bank2.u_macro.A_REN, smap_tb.dut.u_bank2.u_macro.A_ADDR, 1'b0);
    port("smap", "u_bank2.u_macro", "B", smap_tb.dut.u_bank2.u_macro.B_MEN, smap_tb.dut.u_bank2.u_macro.B_WEN,
         smap_tb.dut.u_bank2.u_macro.B_REN, smap_tb.dut.u_bank2.u_macro.B_ADDR,
         !(smap_tb.dut.u_broadcast.have_point && smap_tb.dut.u_broadcast.read_key < smap_tb.dut.u_broadcast.progress_d2));
    port("smap", "u_bank3.u_macro", "A", smap_tb.dut.u_bank3.u_macro.A_MEN, smap_tb.dut.u_bank3.u_macro.A_WEN,
         smap_tb.dut.u_bank3.u_macro.A_REN, smap_tb.dut.u_bank3.u_macro.A_ADDR, 1'b0);
    port("smap", "u_bank3.u_macro", "B", smap_tb.dut.u_bank3.u_macro.B_MEN, smap_tb.dut.u_bank3.u_macro.B_WEN,
         smap_tb.dut.u_bank3.u_macro.B_REN, smap_tb.dut.u_bank3.u_macro.B_ADDR,
         !(smap_tb.dut.u_broadcast.have_point && smap_tb.dut.u_broadcast.read_key < smap_tb.dut.u_broadcast.progress_d2));
    settle_writes();

    // partition input registers
    watch("smap_chain", "point_q", "bc_valid", 24, smap_tb.dut.u_chain0.bc_valid, smap_tb.dut.u_chain0.point_q);
    watch("smap_chain", "bin_q", "bc_valid", 7, smap_tb.dut.u_chain0.bc_valid, smap_tb.dut.u_chain0.bin_q);
    watch("smap_chain", "stream_q", "bc_valid", 2, smap_tb.dut.u_chain0.bc_valid, smap_tb.dut.u_chain0.stream_q);
    watch("smap_chain", "last_q", "bc_valid", 1, smap_tb.dut.u_chain0.bc_valid, smap_tb.dut.u_chain0.last_q);
    watch("smap_chain", "mw_addr_q", "mw_valid", 8, smap_tb.dut.u_chain0.mw_valid, smap_tb.dut.u_chain0.mw_addr_q);
    watch("smap_chain", "mw_data_q", "mw_valid", 48, smap_tb.dut.u_chain0.mw_valid, smap_tb.dut.u_chain0.mw_data_q);

    // partition macro output registers, loaded the cycle after a read
    watch_split("smap_chain", "port_a_q", "g_bank.a_read_d1", 64, 2, {30'd0, chain_read_a},
                {smap_tb.dut.u_chain0.port_a_q[1], smap_tb.dut.u_chain0.port_a_q[0]});
    watch_split("smap_chain", "port_b_q", "g_bank.b_read_d1", 64, 2, {30'd0, chain_read_b},
                {smap_tb.dut.u_chain0.port_b_q[1], smap_tb.dut.u_chain0.port_b_q[0]});
    watch("smap_chain", "u_matrix.copy0_q", "u_matrix.copy0_read_d1", 48, copy_read[0], smap_tb.dut.u_chain0.u_matrix.copy0_q);
    watch("smap_chain", "u_matrix.copy1_q", "u_matrix.copy1_read_d1", 48, copy_read[1], smap_tb.dut.u_chain0.u_matrix.copy1_q);
    chain_read_a[0] = smap_tb.dut.u_chain0.g_bank[0].u_sram.a_en && !smap_tb.dut.u_chain0.g_bank[0].u_sram.a_write;
    chain_read_a[1] = smap_tb.dut.u_chain0.g_bank[1].u_sram.a_en && !smap_tb.dut.u_chain0.g_bank[1].u_sram.a_write;
    chain_read_b[0] = smap_tb.dut.u_chain0.g_bank[0].u_sram.b_en && !smap_tb.dut.u_chain0.g_bank[0].u_sram.b_write;
    chain_read_b[1] = smap_tb.dut.u_chain0.g_bank[1].u_sram.b_en && !smap_tb.dut.u_chain0.g_bank[1].u_sram.b_write;
    copy_read[0] = smap_tb.dut.u_chain0.u_matrix.u_copy0.en && !smap_tb.dut.u_chain0.u_matrix.u_copy0.write;
    copy_read[1] = smap_tb.dut.u_chain0.u_matrix.u_copy1.en && !smap_tb.dut.u_chain0.u_matrix.u_copy1.write;

    // partition mapper point pipeline
    watch("smap_chain", "u_mapper.point_d1", "u_mapper.pt_valid", 24, smap_tb.dut.u_chain0.u_mapper.pt_valid, smap_tb.dut.u_chain0.u_mapper.point_d1);
    watch("smap_chain", "u_mapper.bin_d1", "u_mapper.pt_valid", 7, smap_tb.dut.u_chain0.u_mapper.pt_valid, smap_tb.dut.u_chain0.u_mapper.bin_d1);
    watch("smap_chain", "u_mapper.stream_d1", "u_mapper.pt_valid", 2, smap_tb.dut.u_chain0.u_mapper.pt_valid, smap_tb.dut.u_chain0.u_mapper.stream_d1);
    watch("smap_chain", "u_mapper.last_d1", "u_mapper.pt_valid", 1, smap_tb.dut.u_chain0.u_mapper.pt_valid, smap_tb.dut.u_chain0.u_mapper.last_d1);
    watch("smap_chain", "u_mapper.point_d2", "u_mapper.valid_d1", 24, smap_tb.dut.u_chain0.u_mapper.valid_d1, smap_tb.dut.u_chain0.u_mapper.point_d2);
    watch("smap_chain", "u_mapper.bin_d2", "u_mapper.valid_d1", 7, smap_tb.dut.u_chain0.u_mapper.valid_d1, smap_tb.dut.u_chain0.u_mapper.bin_d2);
    watch("smap_chain", "u_mapper.stream_d2", "u_mapper.valid_d1", 2, smap_tb.dut.u_chain0.u_mapper.valid_d1, smap_tb.dut.u_chain0.u_mapper.stream_d2);
    watch("smap_chain", "u_mapper.last_d2", "u_mapper.valid_d1", 1, smap_tb.dut.u_chain0.u_mapper.valid_d1, smap_tb.dut.u_chain0.u_mapper.last_d2);
    watch("smap_chain", "u_mapper.x_i", "u_mapper.valid_d2", 12, smap_tb.dut.u_chain0.u_mapper.valid_d2, smap_tb.dut.u_chain0.u_mapper.x_i);
    watch("smap_chain", "u_mapper.x_q", "u_mapper.valid_d2", 12, smap_tb.dut.u_chain0.u_mapper.valid_d2, smap_tb.dut.u_chain0.u_mapper.x_q);
    watch("smap_chain", "u_mapper.w_i", "u_mapper.valid_d2", 12, smap_tb.dut.u_chain0.u_mapper.valid_d2, smap_tb.dut.u_chain0.u_mapper.w_i);
    watch("smap_chain", "u_mapper.w_q", "u_mapper.valid_d2", 12, smap_tb.dut.u_chain0.u_mapper.valid_d2, smap_tb.dut.u_chain0.u_mapper.w_q);
    watch("smap_chain", "u_mapper.bin_d3", "u_mapper.valid_d2", 7, smap_tb.dut.u_chain0.u_mapper.valid_d2, smap_tb.dut.u_chain0.u_mapper.bin_d3);
    watch("smap_chain", "u_mapper.last_d3", "u_mapper.valid_d2", 1, smap_tb.dut.u_chain0.u_mapper.valid_d2, smap_tb.dut.u_chain0.u_mapper.last_d3);
    watch("smap_chain", "u_mapper.prod_ii", "u_mapper.valid_d3", 24, smap_tb.dut.u_chain0.u_mapper.valid_d3, smap_tb.dut.u_chain0.u_mapper.prod_ii);
    watch("smap_chain", "u_mapper.prod_qq", "u_mapper.valid_d3", 24, smap_tb.dut.u_chain0.u_mapper.valid_d3, smap_tb.dut.u_chain0.u_mapper.prod_qq);
    watch("smap_chain", "u_mapper.prod_iq", "u_mapper.valid_d3", 24, smap_tb.dut.u_chain0.u_mapper.valid_d3, smap_tb.dut.u_chain0.u_mapper.prod_iq);
    watch("smap_chain", "u_mapper.prod_qi", "u_mapper.valid_d3", 24, smap_tb.dut.u_chain0.u_mapper.valid_d3, smap_tb.dut.u_chain0.u_mapper.prod_qi);
    watch("smap_chain", "u_mapper.bin_d4", "u_mapper.valid_d3", 7, smap_tb.dut.u_chain0.u_mapper.valid_d3, smap_tb.dut.u_chain0.u_mapper.bin_d4);
    watch("smap_chain", "u_mapper.last_d4", "u_mapper.valid_d3", 1, smap_tb.dut.u_chain0.u_mapper.valid_d3, smap_tb.dut.u_chain0.u_mapper.last_d4);
    watch("smap_chain", "u_mapper.bin_d5", "u_mapper.valid_d4", 7, smap_tb.dut.u_chain0.u_mapper.valid_d4, smap_tb.dut.u_chain0.u_mapper.bin_d5);
    watch("smap_chain", "u_mapper.bin_d6", "u_mapper.close_d5", 7, smap_tb.dut.u_chain0.u_mapper.close_d5, smap_tb.dut.u_chain0.u_mapper.bin_d6);
    watch("smap_chain", "u_mapper.wr_data", "u_mapper.close_d5", 32, smap_tb.dut.u_chain0.u_mapper.close_d5, smap_tb.dut.u_chain0.u_mapper.wr_data);

    // partition mapper registers that have an enable
    watch("smap_chain", "u_mapper.acc_i", "u_mapper.valid_d4", 27, smap_tb.dut.u_chain0.u_mapper.valid_d4, smap_tb.dut.u_chain0.u_mapper.acc_i);
    watch("smap_chain", "u_mapper.acc_q", "u_mapper.valid_d4", 27, smap_tb.dut.u_chain0.u_mapper.valid_d4, smap_tb.dut.u_chain0.u_mapper.acc_q);

    // partition butterfly stages and the transform's load and store registers
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.diff_i_cos", "u_xform.op_valid", 17, smap_tb.dut.u_chain0.u_xform.op_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.diff_i_cos);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.diff_i_sin", "u_xform.op_valid", 17, smap_tb.dut.u_chain0.u_xform.op_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.diff_i_sin);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.diff_q_cos", "u_xform.op_valid", 17, smap_tb.dut.u_chain0.u_xform.op_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.diff_q_cos);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.diff_q_sin", "u_xform.op_valid", 17, smap_tb.dut.u_chain0.u_xform.op_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.diff_q_sin);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.cos_for_i", "u_xform.op_valid", 13, smap_tb.dut.u_chain0.u_xform.op_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.cos_for_i);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.cos_for_q", "u_xform.op_valid", 13, smap_tb.dut.u_chain0.u_xform.op_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.cos_for_q);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.sin_for_i", "u_xform.op_valid", 13, smap_tb.dut.u_chain0.u_xform.op_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.sin_for_i);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.sin_for_q", "u_xform.op_valid", 13, smap_tb.dut.u_chain0.u_xform.op_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.sin_for_q);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.prod_ic", "u_xform.tag1_valid", 30, smap_tb.dut.u_chain0.u_xform.tag1_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.prod_ic);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.prod_qs", "u_xform.tag1_valid", 30, smap_tb.dut.u_chain0.u_xform.tag1_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.prod_qs);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.prod_is", "u_xform.tag1_valid", 30, smap_tb.dut.u_chain0.u_xform.tag1_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.prod_is);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.prod_qc", "u_xform.tag1_valid", 30, smap_tb.dut.u_chain0.u_xform.tag1_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.prod_qc);
    watch("smap_chain", "u_xform.g_lane[0].u_butterfly.diff_word", "u_xform.tag2_valid", 32, smap_tb.dut.u_chain0.u_xform.tag2_valid,
          smap_tb.dut.u_chain0.u_xform.g_lane[0].u_butterfly.diff_word);
    watch("smap_chain", "u_xform.op_phase", "u_xform.cw_on", 7, smap_tb.dut.u_chain0.u_xform.cw_on, smap_tb.dut.u_chain0.u_xform.op_phase[0]);
    watch("smap_chain", "u_xform.op_low", "u_xform.cw_on", 3, smap_tb.dut.u_chain0.u_xform.cw_on, smap_tb.dut.u_chain0.u_xform.op_low[0]);
    watch("smap_chain", "u_xform.tag1_high", "u_xform.op_valid", 3, smap_tb.dut.u_chain0.u_xform.op_valid, smap_tb.dut.u_chain0.u_xform.tag1_high[0]);
    watch("smap_chain", "u_xform.tag2_high", "u_xform.tag1_valid", 3, smap_tb.dut.u_chain0.u_xform.tag1_valid, smap_tb.dut.u_chain0.u_xform.tag2_high[0]);
    watch("smap_chain", "u_xform.tag3_high", "u_xform.tag2_valid", 3, smap_tb.dut.u_chain0.u_xform.tag2_valid, smap_tb.dut.u_chain0.u_xform.tag3_high[0]);
    watch("smap_chain", "u_xform.rd_addr", "u_xform.rw_reading", 8, smap_tb.dut.u_chain0.u_xform.rw_reading, smap_tb.dut.u_chain0.u_xform.rd_addr);
    watch("smap_chain", "u_xform.load1_index", "u_xform.rw_reading", 4, smap_tb.dut.u_chain0.u_xform.rw_reading, smap_tb.dut.u_chain0.u_xform.load1_index);
    watch("smap_chain", "u_xform.load2_index", "u_xform.load2_valid_d", 4,
          smap_tb.dut.u_chain0.u_xform.rd_en || smap_tb.dut.u_chain0.u_xform.load1_zero, smap_tb.dut.u_chain0.u_xform.load2_index);
    watch("smap_chain", "u_xform.land_index", "u_xform.load2_valid", 4, smap_tb.dut.u_chain0.u_xform.load2_valid,
          smap_tb.dut.u_chain0.u_xform.land_index);
    watch("smap_chain", "u_xform.wr_addr", "u_xform.ww_on", 8, smap_tb.dut.u_chain0.u_xform.ww_on, smap_tb.dut.u_chain0.u_xform.wr_addr);
    watch("smap_chain", "u_xform.wr_data", "u_xform.ww_on", 32, smap_tb.dut.u_chain0.u_xform.ww_on, smap_tb.dut.u_chain0.u_xform.wr_data);

    // partition register buffer of the transform, one enable a word
    words = '0;
    for (int w = 0; w < 16; w++) words[w * 32 +: 32] = smap_tb.dut.u_chain0.u_xform.buffer_words[w];
    begin
      logic [31:0] written;
      written = '0;
      for (int w = 0; w < 16; w++)
        written[w] = (smap_tb.dut.u_chain0.u_xform.land_valid && smap_tb.dut.u_chain0.u_xform.land_index == 4'(w)) ||
                     (smap_tb.dut.u_chain0.u_xform.op_valid &&
                      {smap_tb.dut.u_chain0.u_xform.op_buffer, smap_tb.dut.u_chain0.u_xform.op_low[0]} == 4'(w)) ||
                     (smap_tb.dut.u_chain0.u_xform.tag3_valid &&
                      {smap_tb.dut.u_chain0.u_xform.tag3_buffer, smap_tb.dut.u_chain0.u_xform.tag3_high[0]} == 4'(w));
      watch_split("smap_chain", "u_xform.buffer_words", "u_xform.word_write", 512, 16, written, words);
    end

    // partition walkers and counters that have an enable
    watch("smap_chain", "u_xform.rw_cycle", "u_xform.rw_step", 5,
          smap_tb.dut.u_chain0.u_xform.launch || smap_tb.dut.u_chain0.u_xform.rw_on, smap_tb.dut.u_chain0.u_xform.rw_cycle);
    watch("smap_chain", "u_xform.rw_block", "u_xform.rw_step", 4,
          smap_tb.dut.u_chain0.u_xform.launch || smap_tb.dut.u_chain0.u_xform.rw_on, smap_tb.dut.u_chain0.u_xform.rw_block);
    watch("smap_chain", "u_xform.rw_pass", "u_xform.rw_step", 2,
          smap_tb.dut.u_chain0.u_xform.launch || smap_tb.dut.u_chain0.u_xform.rw_on, smap_tb.dut.u_chain0.u_xform.rw_pass);
    watch("smap_chain", "u_xform.cw_cycle", "u_xform.cw_step", 5,
          smap_tb.dut.u_chain0.u_xform.cw_go || smap_tb.dut.u_chain0.u_xform.cw_on, smap_tb.dut.u_chain0.u_xform.cw_cycle);
    watch("smap_chain", "u_xform.cw_block", "u_xform.cw_step", 4,
          smap_tb.dut.u_chain0.u_xform.cw_go || smap_tb.dut.u_chain0.u_xform.cw_on, smap_tb.dut.u_chain0.u_xform.cw_block);
    watch("smap_chain", "u_xform.cw_pass", "u_xform.cw_step", 2,
          smap_tb.dut.u_chain0.u_xform.cw_go || smap_tb.dut.u_chain0.u_xform.cw_on, smap_tb.dut.u_chain0.u_xform.cw_pass);
    watch("smap_chain", "u_xform.ww_order", "u_xform.ww_step", 3,
          smap_tb.dut.u_chain0.u_xform.ww_trigger || smap_tb.dut.u_chain0.u_xform.ww_on, smap_tb.dut.u_chain0.u_xform.ww_order);
    watch("smap_chain", "u_readout.lead", "u_readout.lead_step", 4,
          smap_tb.dut.u_chain0.u_readout.rd_start || smap_tb.dut.u_chain0.u_readout.lead != 4'd0, smap_tb.dut.u_chain0.u_readout.lead);
    watch("smap_chain", "u_readout.remaining", "u_readout.run_step", 8,
          smap_tb.dut.u_chain0.u_readout.launch || smap_tb.dut.u_chain0.u_readout.remaining != 8'd0,
          smap_tb.dut.u_chain0.u_readout.remaining);
    watch("smap_chain", "u_readout.gap_wait", "u_readout.run_step", 3,
          smap_tb.dut.u_chain0.u_readout.launch || smap_tb.dut.u_chain0.u_readout.remaining != 8'd0,
          smap_tb.dut.u_chain0.u_readout.gap_wait);
    watch("smap_chain", "u_readout.phase", "u_readout.fire_step", 4,
          smap_tb.dut.u_chain0.u_readout.launch || smap_tb.dut.u_chain0.u_readout.fire, smap_tb.dut.u_chain0.u_readout.phase);
    watch("smap_chain", "u_readout.index", "u_readout.fire_step", 7,
          smap_tb.dut.u_chain0.u_readout.launch || smap_tb.dut.u_chain0.u_readout.fire, smap_tb.dut.u_chain0.u_readout.index);
    watch("smap_chain", "u_readout.smp_data", "u_readout.sample_step", 24,
          smap_tb.dut.u_chain0.u_readout.fire_d2 || smap_tb.dut.u_chain0.u_readout.smp_valid, smap_tb.dut.u_chain0.u_readout.smp_data);
    watch("smap_chain", "u_matrix.active", "mw_swap_q", 1, smap_tb.dut.u_chain0.u_matrix.mw_swap, smap_tb.dut.u_chain0.u_matrix.active);

    // top stream bank output registers, loaded the cycle after a read
    watch_split("smap", "u_broadcast.bank_q", "u_broadcast.bank_read_d1", 96, 4, {28'd0, bank_read_last},
                {smap_tb.dut.u_broadcast.bank_q[3], smap_tb.dut.u_broadcast.bank_q[2],
                 smap_tb.dut.u_broadcast.bank_q[1], smap_tb.dut.u_broadcast.bank_q[0]});
    bank_read_last = smap_tb.dut.u_broadcast.bank_read;

    // top broadcast stages beside the rotator
    watch("smap", "u_broadcast.s1_stream", "u_broadcast.running", 2, smap_tb.dut.u_broadcast.running, smap_tb.dut.u_broadcast.s1_stream);
    watch("smap", "u_broadcast.s1_tone", "u_broadcast.running", 7, smap_tb.dut.u_broadcast.running, smap_tb.dut.u_broadcast.s1_tone);
    watch("smap", "u_broadcast.s1_shift", "u_broadcast.running", 7, smap_tb.dut.u_broadcast.running, smap_tb.dut.u_broadcast.s1_shift);
    watch("smap", "u_broadcast.s1_bank", "u_broadcast.running", 2, smap_tb.dut.u_broadcast.running, smap_tb.dut.u_broadcast.s1_bank);
    watch("smap", "u_broadcast.s2_phase", "u_broadcast.s1_valid", 7, smap_tb.dut.u_broadcast.s1_valid, smap_tb.dut.u_broadcast.s2_phase);
    watch("smap", "u_broadcast.s2_bin", "u_broadcast.s1_valid", 7, smap_tb.dut.u_broadcast.s1_valid, smap_tb.dut.u_broadcast.s2_bin);
    watch("smap", "u_broadcast.s2_gen_i", "u_broadcast.s1_valid", 12, smap_tb.dut.u_broadcast.s1_valid, smap_tb.dut.u_broadcast.s2_gen_i);
    watch("smap", "u_broadcast.s2_gen_q", "u_broadcast.s1_valid", 12, smap_tb.dut.u_broadcast.s1_valid, smap_tb.dut.u_broadcast.s2_gen_q);
    watch_split("smap", "u_broadcast.side_bin", "u_broadcast.side_valid", 21, 3,
                {29'd0, smap_tb.dut.u_broadcast.side_valid[1:0], smap_tb.dut.u_broadcast.s2_valid},
                {smap_tb.dut.u_broadcast.side_bin[2], smap_tb.dut.u_broadcast.side_bin[1], smap_tb.dut.u_broadcast.side_bin[0]});
    watch_split("smap", "u_broadcast.side_stream", "u_broadcast.side_valid", 6, 3,
                {29'd0, smap_tb.dut.u_broadcast.side_valid[1:0], smap_tb.dut.u_broadcast.s2_valid},
                {smap_tb.dut.u_broadcast.side_stream[2], smap_tb.dut.u_broadcast.side_stream[1],
                 smap_tb.dut.u_broadcast.side_stream[0]});

    // top rotator stages
    watch("smap", "u_broadcast.u_rotator.point_i", "u_broadcast.s2_valid", 12, smap_tb.dut.u_broadcast.s2_valid,
          smap_tb.dut.u_broadcast.u_rotator.point_i);
    watch("smap", "u_broadcast.u_rotator.point_q", "u_broadcast.s2_valid", 12, smap_tb.dut.u_broadcast.s2_valid,
          smap_tb.dut.u_broadcast.u_rotator.point_q);
    watch("smap", "u_broadcast.u_rotator.cos_q", "u_broadcast.s2_valid", 13, smap_tb.dut.u_broadcast.s2_valid,
          smap_tb.dut.u_broadcast.u_rotator.cos_q);
    watch("smap", "u_broadcast.u_rotator.sin_q", "u_broadcast.s2_valid", 13, smap_tb.dut.u_broadcast.s2_valid,
          smap_tb.dut.u_broadcast.u_rotator.sin_q);
    watch("smap", "u_broadcast.u_rotator.product_ic", "u_broadcast.side_valid[0]", 25, smap_tb.dut.u_broadcast.side_valid[0],
          smap_tb.dut.u_broadcast.u_rotator.product_ic);
    watch("smap", "u_broadcast.u_rotator.product_qs", "u_broadcast.side_valid[0]", 25, smap_tb.dut.u_broadcast.side_valid[0],
          smap_tb.dut.u_broadcast.u_rotator.product_qs);
    watch("smap", "u_broadcast.u_rotator.product_is", "u_broadcast.side_valid[0]", 25, smap_tb.dut.u_broadcast.side_valid[0],
          smap_tb.dut.u_broadcast.u_rotator.product_is);
    watch("smap", "u_broadcast.u_rotator.product_qc", "u_broadcast.side_valid[0]", 25, smap_tb.dut.u_broadcast.side_valid[0],
          smap_tb.dut.u_broadcast.u_rotator.product_qc);
    watch("smap", "u_broadcast.u_rotator.out_i", "u_broadcast.side_valid[1]", 12, smap_tb.dut.u_broadcast.side_valid[1],
          smap_tb.dut.u_broadcast.u_rotator.out_i);
    watch("smap", "u_broadcast.u_rotator.out_q", "u_broadcast.side_valid[1]", 12, smap_tb.dut.u_broadcast.side_valid[1],
          smap_tb.dut.u_broadcast.u_rotator.out_q);

    // top branch registers, data fields by the strobe they travel with
    watch("smap", "u_branch0.bc_point", "bc_valid", 24, smap_tb.dut.u_branch0.in_bc_valid, smap_tb.dut.u_branch0.bc_point);
    watch("smap", "u_branch1.bc_point", "bc_valid", 24, smap_tb.dut.u_branch1.in_bc_valid, smap_tb.dut.u_branch1.bc_point);
    watch("smap", "u_branch2.bc_point", "bc_valid", 24, smap_tb.dut.u_branch2.in_bc_valid, smap_tb.dut.u_branch2.bc_point);
    watch("smap", "u_branch3.bc_point", "bc_valid", 24, smap_tb.dut.u_branch3.in_bc_valid, smap_tb.dut.u_branch3.bc_point);
    watch("smap", "u_branch0.bc_bin", "bc_valid", 7, smap_tb.dut.u_branch0.in_bc_valid, smap_tb.dut.u_branch0.bc_bin);
    watch("smap", "u_branch1.bc_bin", "bc_valid", 7, smap_tb.dut.u_branch1.in_bc_valid, smap_tb.dut.u_branch1.bc_bin);
    watch("smap", "u_branch2.bc_bin", "bc_valid", 7, smap_tb.dut.u_branch2.in_bc_valid, smap_tb.dut.u_branch2.bc_bin);
    watch("smap", "u_branch3.bc_bin", "bc_valid", 7, smap_tb.dut.u_branch3.in_bc_valid, smap_tb.dut.u_branch3.bc_bin);
    watch("smap", "u_branch0.bc_stream", "bc_valid", 2, smap_tb.dut.u_branch0.in_bc_valid, smap_tb.dut.u_branch0.bc_stream);
    watch("smap", "u_branch1.bc_stream", "bc_valid", 2, smap_tb.dut.u_branch1.in_bc_valid, smap_tb.dut.u_branch1.bc_stream);
    watch("smap", "u_branch2.bc_stream", "bc_valid", 2, smap_tb.dut.u_branch2.in_bc_valid, smap_tb.dut.u_branch2.bc_stream);
    watch("smap", "u_branch3.bc_stream", "bc_valid", 2, smap_tb.dut.u_branch3.in_bc_valid, smap_tb.dut.u_branch3.bc_stream);
    watch("smap", "u_branch0.bc_last", "bc_valid", 1, smap_tb.dut.u_branch0.in_bc_valid, smap_tb.dut.u_branch0.bc_last);
    watch("smap", "u_branch1.bc_last", "bc_valid", 1, smap_tb.dut.u_branch1.in_bc_valid, smap_tb.dut.u_branch1.bc_last);
    watch("smap", "u_branch2.bc_last", "bc_valid", 1, smap_tb.dut.u_branch2.in_bc_valid, smap_tb.dut.u_branch2.bc_last);
    watch("smap", "u_branch3.bc_last", "bc_valid", 1, smap_tb.dut.u_branch3.in_bc_valid, smap_tb.dut.u_branch3.bc_last);
    watch("smap", "u_branch0.mw_data", "mw_valid[0]", 48, smap_tb.dut.u_branch0.in_mw_valid, smap_tb.dut.u_branch0.mw_data);
    watch("smap", "u_branch1.mw_data", "mw_valid[1]", 48, smap_tb.dut.u_branch1.in_mw_valid, smap_tb.dut.u_branch1.mw_data);
    watch("smap", "u_branch2.mw_data", "mw_valid[2]", 48, smap_tb.dut.u_branch2.in_mw_valid, smap_tb.dut.u_branch2.mw_data);
    watch("smap", "u_branch3.mw_data", "mw_valid[3]", 48, smap_tb.dut.u_branch3.in_mw_valid, smap_tb.dut.u_branch3.mw_data);
    watch("smap", "u_branch0.mw_addr", "mw_valid[0]", 8, smap_tb.dut.u_branch0.in_mw_valid, smap_tb.dut.u_branch0.mw_addr);
    watch("smap", "u_branch1.mw_addr", "mw_valid[1]", 8, smap_tb.dut.u_branch1.in_mw_valid, smap_tb.dut.u_branch1.mw_addr);
    watch("smap", "u_branch2.mw_addr", "mw_valid[2]", 8, smap_tb.dut.u_branch2.in_mw_valid, smap_tb.dut.u_branch2.mw_addr);
    watch("smap", "u_branch3.mw_addr", "mw_valid[3]", 8, smap_tb.dut.u_branch3.in_mw_valid, smap_tb.dut.u_branch3.mw_addr);

    // top branch command fields, by their start strobe
    watch("smap", "u_branch0.bc_map_half", "bc_map_start", 2, smap_tb.dut.u_branch0.in_bc_map_start, smap_tb.dut.u_branch0.bc_map_half);
    watch("smap", "u_branch1.bc_map_half", "bc_map_start", 2, smap_tb.dut.u_branch1.in_bc_map_start, smap_tb.dut.u_branch1.bc_map_half);
    watch("smap", "u_branch2.bc_map_half", "bc_map_start", 2, smap_tb.dut.u_branch2.in_bc_map_start, smap_tb.dut.u_branch2.bc_map_half);
    watch("smap", "u_branch3.bc_map_half", "bc_map_start", 2, smap_tb.dut.u_branch3.in_bc_map_start, smap_tb.dut.u_branch3.bc_map_half);
    watch("smap", "u_branch0.bc_map_mode", "bc_map_start", 2, smap_tb.dut.u_branch0.in_bc_map_start, smap_tb.dut.u_branch0.bc_map_mode);
    watch("smap", "u_branch1.bc_map_mode", "bc_map_start", 2, smap_tb.dut.u_branch1.in_bc_map_start, smap_tb.dut.u_branch1.bc_map_mode);
    watch("smap", "u_branch2.bc_map_mode", "bc_map_start", 2, smap_tb.dut.u_branch2.in_bc_map_start, smap_tb.dut.u_branch2.bc_map_mode);
    watch("smap", "u_branch3.bc_map_mode", "bc_map_start", 2, smap_tb.dut.u_branch3.in_bc_map_start, smap_tb.dut.u_branch3.bc_map_mode);
    watch("smap", "u_branch0.bc_xf_half", "bc_xf_start", 2, smap_tb.dut.u_branch0.in_bc_xf_start, smap_tb.dut.u_branch0.bc_xf_half);
    watch("smap", "u_branch1.bc_xf_half", "bc_xf_start", 2, smap_tb.dut.u_branch1.in_bc_xf_start, smap_tb.dut.u_branch1.bc_xf_half);
    watch("smap", "u_branch2.bc_xf_half", "bc_xf_start", 2, smap_tb.dut.u_branch2.in_bc_xf_start, smap_tb.dut.u_branch2.bc_xf_half);
    watch("smap", "u_branch3.bc_xf_half", "bc_xf_start", 2, smap_tb.dut.u_branch3.in_bc_xf_start, smap_tb.dut.u_branch3.bc_xf_half);
    watch("smap", "u_branch0.bc_xf_size", "bc_xf_start", 1, smap_tb.dut.u_branch0.in_bc_xf_start, smap_tb.dut.u_branch0.bc_xf_size);
    watch("smap", "u_branch1.bc_xf_size", "bc_xf_start", 1, smap_tb.dut.u_branch1.in_bc_xf_start, smap_tb.dut.u_branch1.bc_xf_size);
    watch("smap", "u_branch2.bc_xf_size", "bc_xf_start", 1, smap_tb.dut.u_branch2.in_bc_xf_start, smap_tb.dut.u_branch2.bc_xf_size);
    watch("smap", "u_branch3.bc_xf_size", "bc_xf_start", 1, smap_tb.dut.u_branch3.in_bc_xf_start, smap_tb.dut.u_branch3.bc_xf_size);
    watch("smap", "u_branch0.bc_rd_count", "bc_rd_start", 8, smap_tb.dut.u_branch0.in_bc_rd_start, smap_tb.dut.u_branch0.bc_rd_count);
    watch("smap", "u_branch1.bc_rd_count", "bc_rd_start", 8, smap_tb.dut.u_branch1.in_bc_rd_start, smap_tb.dut.u_branch1.bc_rd_count);
    watch("smap", "u_branch2.bc_rd_count", "bc_rd_start", 8, smap_tb.dut.u_branch2.in_bc_rd_start, smap_tb.dut.u_branch2.bc_rd_count);
    watch("smap", "u_branch3.bc_rd_count", "bc_rd_start", 8, smap_tb.dut.u_branch3.in_bc_rd_start, smap_tb.dut.u_branch3.bc_rd_count);
    watch("smap", "u_branch0.bc_rd_offset", "bc_rd_start", 7, smap_tb.dut.u_branch0.in_bc_rd_start, smap_tb.dut.u_branch0.bc_rd_offset);
    watch("smap", "u_branch1.bc_rd_offset", "bc_rd_start", 7, smap_tb.dut.u_branch1.in_bc_rd_start, smap_tb.dut.u_branch1.bc_rd_offset);
    watch("smap", "u_branch2.bc_rd_offset", "bc_rd_start", 7, smap_tb.dut.u_branch2.in_bc_rd_start, smap_tb.dut.u_branch2.bc_rd_offset);
    watch("smap", "u_branch3.bc_rd_offset", "bc_rd_start", 7, smap_tb.dut.u_branch3.in_bc_rd_start, smap_tb.dut.u_branch3.bc_rd_offset);
    watch("smap", "u_branch0.bc_rd_half", "bc_rd_start", 2, smap_tb.dut.u_branch0.in_bc_rd_start, smap_tb.dut.u_branch0.bc_rd_half);
    watch("smap", "u_branch1.bc_rd_half", "bc_rd_start", 2, smap_tb.dut.u_branch1.in_bc_rd_start, smap_tb.dut.u_branch1.bc_rd_half);
    watch("smap", "u_branch2.bc_rd_half", "bc_rd_start", 2, smap_tb.dut.u_branch2.in_bc_rd_start, smap_tb.dut.u_branch2.bc_rd_half);
    watch("smap", "u_branch3.bc_rd_half", "bc_rd_start", 2, smap_tb.dut.u_branch3.in_bc_rd_start, smap_tb.dut.u_branch3.bc_rd_half);
    watch("smap", "u_branch0.cfg_lcs", "bc_rd_start", 4, smap_tb.dut.u_branch0.in_bc_rd_start, smap_tb.dut.u_branch0.cfg_lcs);
    watch("smap", "u_branch1.cfg_lcs", "bc_rd_start", 4, smap_tb.dut.u_branch1.in_bc_rd_start, smap_tb.dut.u_branch1.cfg_lcs);
    watch("smap", "u_branch2.cfg_lcs", "bc_rd_start", 4, smap_tb.dut.u_branch2.in_bc_rd_start, smap_tb.dut.u_branch2.cfg_lcs);
    watch("smap", "u_branch3.cfg_lcs", "bc_rd_start", 4, smap_tb.dut.u_branch3.in_bc_rd_start, smap_tb.dut.u_branch3.cfg_lcs);

    // top counters and timers that have an enable
    begin
      logic [31:0] counting;
      counting = '0;
      for (int n = 0; n < 5; n++)
        counting[n] = smap_tb.dut.u_regs.count_clear[n] ||
                      (smap_tb.dut.u_regs.count_up[n] && smap_tb.dut.u_regs.count[16 * n +: 16] != 16'hFFFF);
      watch_split("smap", "u_regs.count", "u_regs.count_step", 80, 5, counting, smap_tb.dut.u_regs.count);
    end
    watch("smap", "u_regs.acc_rdata", "u_regs.acc_valid", 32, smap_tb.dut.u_regs.acc_valid, smap_tb.dut.u_regs.acc_rdata);
    watch("smap", "u_sequencer.now", "u_sequencer.now_step", 22,
          smap_tb.dut.u_sequencer.start_take || smap_tb.dut.u_sequencer.packet_open, smap_tb.dut.u_sequencer.now);
    watch("smap", "u_sequencer.next_tick", "u_sequencer.tick_step", 22,
          smap_tb.dut.u_sequencer.start_take || smap_tb.dut.u_sequencer.tick, smap_tb.dut.u_sequencer.next_tick);
    watch("smap", "u_sequencer.slot", "u_sequencer.tick_step", 13,
          smap_tb.dut.u_sequencer.start_take || smap_tb.dut.u_sequencer.tick, smap_tb.dut.u_sequencer.slot);
    watch("smap", "u_sequencer.close_time", "u_sequencer.tick_step", 22,
          smap_tb.dut.u_sequencer.start_take || smap_tb.dut.u_sequencer.tick, smap_tb.dut.u_sequencer.close_time);
    watch("smap", "u_sequencer.bc_time", "u_sequencer.plan", 22, smap_tb.dut.u_sequencer.plan, smap_tb.dut.u_sequencer.bc_time);
    watch("smap", "u_point_port.list_time", "u_point_port.list_step", 22,
          smap_tb.dut.u_point_port.start_take || (smap_tb.dut.u_point_port.fill && !smap_tb.dut.u_point_port.move),
          smap_tb.dut.u_point_port.list_time);
    watch("smap", "u_point_port.list_index", "u_point_port.list_step", 13,
          smap_tb.dut.u_point_port.start_take || (smap_tb.dut.u_point_port.fill && !smap_tb.dut.u_point_port.move),
          smap_tb.dut.u_point_port.list_index);
    watch("smap", "u_point_port.this_start", "u_point_port.window_step", 22,
          smap_tb.dut.u_point_port.move || smap_tb.dut.u_point_port.fill, smap_tb.dut.u_point_port.this_start);
    watch("smap", "u_point_port.this_end", "u_point_port.window_step", 22,
          smap_tb.dut.u_point_port.move || smap_tb.dut.u_point_port.fill, smap_tb.dut.u_point_port.this_end);
    watch("smap", "u_point_port.next_start", "u_point_port.window_step", 22,
          smap_tb.dut.u_point_port.move || smap_tb.dut.u_point_port.fill, smap_tb.dut.u_point_port.next_start);
    watch("smap", "u_point_port.next_end", "u_point_port.window_step", 22,
          smap_tb.dut.u_point_port.move || smap_tb.dut.u_point_port.fill, smap_tb.dut.u_point_port.next_end);
    watch("smap", "u_point_port.progress0", "u_point_port.progress_step", 10,
          smap_tb.dut.u_point_port.start_take || smap_tb.dut.u_point_port.accept || smap_tb.dut.u_point_port.move,
          smap_tb.dut.u_point_port.progress0);
    watch("smap", "u_point_port.progress1", "u_point_port.progress_step", 10,
          smap_tb.dut.u_point_port.start_take || smap_tb.dut.u_point_port.accept || smap_tb.dut.u_point_port.move,
          smap_tb.dut.u_point_port.progress1);
    watch("smap", "u_matrix_port.count", "u_matrix_port.take", 10, smap_tb.dut.u_matrix_port.take, smap_tb.dut.u_matrix_port.count);
    watch("smap", "u_matrix_port.set_size", "u_matrix_port.take", 10, smap_tb.dut.u_matrix_port.take,
          smap_tb.dut.u_matrix_port.set_size);
    watch("smap", "u_broadcast.tone", "u_broadcast.tone_step", 7, smap_tb.dut.u_broadcast.go || smap_tb.dut.u_broadcast.running,
          smap_tb.dut.u_broadcast.tone);
    watch("smap", "u_broadcast.tone_index", "u_broadcast.tone_step", 7,
          smap_tb.dut.u_broadcast.go || smap_tb.dut.u_broadcast.running, smap_tb.dut.u_broadcast.tone_index);
  end

  final begin
    int fd;
    void'($value$plusargs("power_counts=%s", counts_path));
    fd = $fopen(counts_path, "w");
    $fdisplay(fd, "cycles %0d", cycles);
    foreach (group_keys[k])
      $fdisplay(fd, "group %s enable=%s bits=%0d enables=%0d slots=%0d low=%0d toggles=%0d toggles_low=%0d",
                group_keys[k], group_enable[group_keys[k]], group_bits[group_keys[k]], group_enables[group_keys[k]],
                group_slots[group_keys[k]], group_low[group_keys[k]], group_toggles[group_keys[k]],
                group_toggles_low[group_keys[k]]);
    foreach (port_keys[k])
      $fdisplay(fd, "port %s cycles=%0d enabled=%0d reads=%0d writes=%0d repeats=%0d discarded=%0d",
                port_keys[k], port_cycles[port_keys[k]], port_enabled[port_keys[k]], port_reads[port_keys[k]],
                port_writes[port_keys[k]], port_repeats[port_keys[k]], port_discarded[port_keys[k]]);
    foreach (port_keys[k])
      for (int s = 0; s < 8; s++)
        if (port_states[port_keys[k]][s] != 0)
          $fdisplay(fd, "state %s pins=%s values=%0d%0d%0d count=%0d", port_keys[k],
                    port_pins[port_keys[k]], s[2], s[1], s[0],
                    port_states[port_keys[k]][s]);
    $fclose(fd);
    $display("power counts written to %s after %0d cycles", counts_path, cycles);
  end

endmodule
