// Packet sequencer. It copies the packet parameters at the start word, counts
// cycles from it and walks the slot grid: at each slot tick T(s) - 18 it
// commands the readout of slot s and the transform of the field starting at
// s + 1, and it schedules the broadcast of the field starting at s + 2 so that
// the broadcast ends 20 cycles before the next tick. It closes the packet
// after the last sample of its last slot.
module smap_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_take,
  input  logic [11:0] start_symbols,
  input  logic        ctrl_gf,
  input  logic        ctrl_bw40,
  input  logic        ctrl_sgi,
  input  logic [1:0]  ctrl_nsts_m1,
  input  logic [3:0]  ctrl_chain_off,
  input  logic [27:0] ht_csd,
  input  logic [15:0] leg_csd,

  output logic        packet_open,
  output logic        packet_close,
  output logic [21:0] now,

  output logic        pkt_gf,
  output logic        pkt_bw40,
  output logic        pkt_sgi,
  output logic [1:0]  pkt_nsts_m1,
  output logic [3:0]  pkt_chain_off,
  output logic [11:0] pkt_symbols,
  output logic [27:0] pkt_ht_csd,
  output logic [15:0] pkt_leg_csd,

  output logic        bc_go,
  output logic [1:0]  field_kind,
  output logic        field_legacy,
  output logic        field_first_mapped,
  output logic [1:0]  field_half,
  output logic [1:0]  field_ltf,

  output logic        bc_xf_start,
  output logic [1:0]  bc_xf_half,
  output logic        bc_xf_size,
  output logic        bc_rd_start,
  output logic [1:0]  bc_rd_half,
  output logic        bc_rd_size,
  output logic [7:0]  bc_rd_count,
  output logic [6:0]  bc_rd_offset,
  output logic        bc_rd_legacy,

  output logic        inc_pkt
);

  localparam logic [1:0] KIND_STF    = 2'd0;
  localparam logic [1:0] KIND_LTF    = 2'd1;
  localparam logic [1:0] KIND_SIGNAL = 2'd2;
  localparam logic [1:0] KIND_DATA   = 2'd3;

  logic [12:0] slot;
  logic [21:0] next_tick;
  logic        plan;
  logic        bc_armed;
  logic [21:0] bc_time;
  logic        close_armed;
  logic [21:0] close_time;

  logic [2:0]  ltf_count;
  logic [3:0]  data_slot;
  logic [12:0] last_slot;
  logic        tick;

  logic [12:0] read_slot;
  logic        read_valid;
  logic        read_data;
  logic [1:0]  read_half;
  logic [5:0]  read_offset;
  logic [9:0]  last_sample;
  logic        transform_valid;
  logic [9:0]  slot_length;

  logic        small_slot;
  logic [3:0]  plan_slot;
  logic        plan_valid;
  logic [1:0]  plan_kind;
  logic        plan_legacy;
  logic [1:0]  plan_ltf;
  logic [9:0]  broadcast_lead;

  logic        slot_load;
  logic        close_load;
  logic        packet_clk;
  logic        slot_clk;
  logic        close_clk;
  logic        plan_clk;
  logic        command_clk;

  function automatic logic starts_field(input logic [12:0] x);
    return (x == 13'd0) || (x == 13'd2) || (x >= 13'd4);
  endfunction

  // field i of the packet goes to half-buffer i mod 4
  function automatic logic [1:0] slot_half(input logic [12:0] x);
    if (x < 13'd2) begin
      return 2'd0;
    end else if (x < 13'd4) begin
      return 2'd1;
    end else begin
      return {!x[1], x[0]};
    end
  endfunction

  // packet shape: L HT-LTFs, first data slot, last slot
  always_comb begin
    case (pkt_nsts_m1)
      2'd0: ltf_count = 3'd1;
      2'd1: ltf_count = 3'd2;
      default: ltf_count = 3'd4;
    endcase
  end

  assign data_slot = pkt_gf ? 4'(ltf_count + 3'd5) : 4'(ltf_count + 4'd8);
  assign last_slot = 13'(data_slot) + 13'(pkt_symbols) - 13'd1;

  // cycle count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      now <= 22'd0;
    end else begin
      if (start_take) begin
        packet_open <= 1'b1;
        now <= 22'd1;
      end else if (packet_open) begin
        now <= now + 22'd1;
        if (packet_close) begin
          packet_open <= 1'b0;
        end
      end
    end
  end

  // Packet parameters. A reset that is low from power-up shows no falling edge
  // in simulation, so the gates of registers with a reset stay open while it
  // is low.
  smap_clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (start_take || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_gf <= 1'b0;
      pkt_bw40 <= 1'b0;
      pkt_sgi <= 1'b0;
      pkt_nsts_m1 <= 2'd0;
      pkt_chain_off <= 4'd0;
      pkt_symbols <= 12'd0;
      pkt_ht_csd <= 28'd0;
      pkt_leg_csd <= 16'd0;
    end else begin
      pkt_gf <= ctrl_gf;
      pkt_bw40 <= ctrl_bw40;
      pkt_sgi <= ctrl_sgi;
      pkt_nsts_m1 <= ctrl_nsts_m1;
      pkt_chain_off <= ctrl_chain_off;
      pkt_symbols <= start_symbols;
      pkt_ht_csd <= ht_csd;
      pkt_leg_csd <= leg_csd;
    end
  end

  assign tick = packet_open && (now == next_tick);
  assign packet_close = close_armed && (now == close_time);
  assign inc_pkt = packet_close;

  // slot on air at this tick and the field transformed
  assign read_slot = slot - 13'd1;
  assign read_valid = (slot != 13'd0) && (read_slot <= last_slot);
  assign read_data = read_slot >= 13'(data_slot);
  assign read_half = slot_half(read_slot);
  assign transform_valid = starts_field(slot) && (slot <= last_slot);
  assign small_slot = pkt_sgi && read_data && (slot != 13'd0);
  assign slot_length = small_slot ? 10'd495 : 10'd550;

  // first time index of the slot at 20 MHz, doubled at 40 MHz
  always_comb begin
    if (read_slot == 13'd0) begin
      read_offset = 6'd0;
    end else if (read_slot == 13'd1) begin
      read_offset = 6'd16;
    end else if (read_slot == 13'd2) begin
      read_offset = 6'd32;
    end else if (small_slot) begin
      read_offset = 6'd56;
    end else begin
      read_offset = 6'd48;
    end
  end

  // last sample of the slot, m = count - 1, at floor(m * 55 / 8) or floor(m * 55 / 16)
  always_comb begin
    case ({pkt_bw40, small_slot})
      2'b00: last_sample = 10'd543;
      2'b01: last_sample = 10'd488;
      2'b10: last_sample = 10'd546;
      default: last_sample = 10'd491;
    endcase
  end

  // Slot ticks. A start word is taken only while no packet is open, so it never
  // meets a tick.
  assign slot_load = start_take || tick;
  assign close_load = tick && read_valid && (read_slot == last_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan <= 1'b0;
      close_armed <= 1'b0;
    end else begin
      plan <= slot_load;
      if (start_take) begin
        close_armed <= 1'b0;
      end else if (close_load) begin
        close_armed <= 1'b1;
      end
      if (packet_close) begin
        close_armed <= 1'b0;
      end
    end
  end

  smap_clock_gate u_gate_slot (
    .clk         (clk),
    .enable      (slot_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 13'd0;
      next_tick <= 22'd0;
    end else if (start_take) begin
      slot <= 13'd0;
      next_tick <= 22'd532;
    end else begin
      slot <= slot + 13'd1;
      next_tick <= next_tick + 22'(slot_length);
    end
  end

  smap_clock_gate u_gate_close (
    .clk         (clk),
    .enable      (close_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk or negedge rst_n) begin
    if (!rst_n) begin
      close_time <= 22'd0;
    end else begin
      close_time <= next_tick + 22'd18 + 22'(last_sample);
    end
  end

  // readout and transform commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_rd_start <= 1'b0;
      bc_xf_start <= 1'b0;
    end else begin
      bc_rd_start <= tick && read_valid;
      bc_xf_start <= tick && transform_valid;
    end
  end

  smap_clock_gate u_gate_command (
    .clk         (clk),
    .enable      (tick),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    bc_rd_half <= read_half;
    bc_rd_count <= pkt_bw40 ? (small_slot ? 8'd144 : 8'd160) : (small_slot ? 8'd72 : 8'd80);
    bc_rd_offset <= pkt_bw40 ? {read_offset, 1'b0} : {1'b0, read_offset};
    bc_rd_legacy <= !pkt_gf && (read_slot <= 13'd6);
    bc_xf_half <= slot_half(slot);
  end

  assign bc_rd_size = pkt_bw40;
  assign bc_xf_size = pkt_bw40;

  // field broadcast in this slot interval, decoded the cycle after the tick
  assign plan_slot = slot[3:0];

  always_comb begin
    plan_kind = KIND_DATA;
    plan_legacy = 1'b0;
    plan_ltf = 2'd0;
    if (slot >= 13'(data_slot)) begin
      plan_kind = KIND_DATA;
    end else if (plan_slot == 4'd0) begin
      plan_kind = KIND_STF;
      plan_legacy = !pkt_gf;
    end else if (plan_slot == 4'd2) begin
      plan_kind = KIND_LTF;
      plan_legacy = !pkt_gf;
    end else if (!pkt_gf && (plan_slot <= 4'd6)) begin
      plan_kind = KIND_SIGNAL;
      plan_legacy = 1'b1;
    end else if (!pkt_gf && (plan_slot == 4'd7)) begin
      plan_kind = KIND_STF;
    end else if (!pkt_gf) begin
      plan_kind = KIND_LTF;
      plan_ltf = 2'(plan_slot - 4'd8);
    end else if (plan_slot <= 4'd5) begin
      plan_kind = KIND_SIGNAL;
    end else begin
      plan_kind = KIND_LTF;
      plan_ltf = 2'(plan_slot - 4'd5);
    end
  end

  assign plan_valid = starts_field(slot) && (slot <= last_slot);

  // 21 + B, B = tones x broadcast streams
  always_comb begin
    case ({pkt_bw40, plan_legacy ? 2'd0 : pkt_nsts_m1})
      3'b000: broadcast_lead = 10'd77;
      3'b001: broadcast_lead = 10'd133;
      3'b010: broadcast_lead = 10'd189;
      3'b011: broadcast_lead = 10'd245;
      3'b100: broadcast_lead = 10'd135;
      3'b101: broadcast_lead = 10'd249;
      3'b110: broadcast_lead = 10'd363;
      default: broadcast_lead = 10'd477;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_armed <= 1'b0;
    end else begin
      if (plan) begin
        bc_armed <= plan_valid;
      end else if (bc_go || !packet_open) begin
        bc_armed <= 1'b0;
      end
    end
  end

  smap_clock_gate u_gate_plan (
    .clk         (clk),
    .enable      (plan || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_time <= 22'd0;
    end else begin
      bc_time <= next_tick - 22'(broadcast_lead);
    end
  end

  always_ff @(posedge plan_clk) begin
    field_kind <= plan_kind;
    field_legacy <= plan_legacy;
    field_first_mapped <= (plan_slot == (pkt_gf ? 4'd0 : 4'd7)) && (slot < 13'd8);
    field_half <= slot_half(slot);
    field_ltf <= plan_ltf;
  end

  assign bc_go = bc_armed && packet_open && (now == bc_time);

endmodule
