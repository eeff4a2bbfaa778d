// Point port. Outside a packet it waits for a start word; inside one it admits
// the points of one point field at a time, during that field's window, and
// writes those that match the expected stream and first flag into the stream
// banks. The windows of the current and the next point field are computed
// ahead from the slot grid, so that pt_ready can pass from one to the other
// without a gap. The expected position of each bank half is the progress the
// broadcast uses to detect an underrun.
module smap_point_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pt_valid,
  output logic        pt_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pt_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        packet_open,
  input  logic        packet_close,
  input  logic [21:0] now,
  input  logic        gf,
  input  logic        bw40,
  input  logic        sgi,
  input  logic [1:0]  nsts_m1,
  input  logic [11:0] symbols,

  output logic        start_take,
  output logic [11:0] start_symbols,

  output logic [3:0]  bank_write,
  output logic [7:0]  bank_addr,
  output logic [31:0] bank_wdata,
  output logic [9:0]  progress0,
  output logic [9:0]  progress1,

  output logic        inc_drop,

  input  logic        bist_hold
);

  logic        take;
  logic        is_point;
  logic        accept;
  logic        complete;
  logic        move;
  logic        open_after;
  logic        window_this;
  logic        window_next;

  logic        half;
  logic [9:0]  position;
  logic [9:0]  position_next;
  logic        at_last_index;
  logic        at_last_point;

  // current and next point field: window bounds W - 1 and E - 1, signal or data
  logic        this_valid;
  logic [21:0] this_start;
  logic [21:0] this_end;
  logic        this_signal;
  logic        next_valid;
  logic [21:0] next_start;
  logic [21:0] next_end;
  logic        next_signal;

  // point field list, generated in order
  logic [12:0] list_index;
  logic [21:0] list_time;
  logic [12:0] list_total;
  logic        list_more;
  logic        list_signal;
  logic        list_first_data;
  logic        fill;
  logic [9:0]  data_points;
  logic [10:0] list_lead;
  logic [9:0]  list_prev_length;
  logic [11:0] list_step;
  logic [11:0] signal_gap;
  logic [9:0]  data_length;

  logic        this_load;
  logic        next_load;
  logic        list_load;
  logic        word_clk;
  logic        this_clk;
  logic        next_clk;
  logic        list_clk;

  assign take = pt_valid && pt_ready;
  assign is_point = (pt_data[31:30] == 2'b00);
  assign start_take = take && !packet_open && (pt_data[31:30] == 2'b01);
  assign start_symbols = pt_data[11:0];

  assign position = half ? progress1 : progress0;
  assign accept = take && packet_open && this_valid && is_point &&
                  (pt_data[25:24] == position[8:7]) &&
                  (pt_data[26] == (position == 10'd0));
  assign inc_drop = take && !accept && !start_take;

  // stream by stream, tone order within a stream
  assign at_last_index = this_signal ? (position[6:0] == 7'd51) :
                         (position[6:0] == (bw40 ? 7'd113 : 7'd55));
  assign at_last_point = at_last_index && (this_signal || (position[8:7] == nsts_m1));
  assign complete = accept && at_last_point;
  assign position_next = (at_last_index && !this_signal) ? {position[9:7] + 3'd1, 7'd0} : position + 10'd1;

  // The port moves on when the field is full or at its broadcast end.
  assign move = packet_open && this_valid && (complete || (now >= this_end));

  assign window_this = this_valid && (now >= this_start) && (now < this_end);
  assign window_next = next_valid && (now >= next_start) && (now < next_end);
  assign open_after = (packet_open && !packet_close) || start_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_ready <= 1'b0;
    end else begin
      pt_ready <= !bist_hold && (!open_after || (move ? window_next : window_this));
    end
  end

  // bank writes, one cycle after the take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= 4'd0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_write[b] <= accept && (pt_data[25:24] == 2'(b));
      end
    end
  end

  smap_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bank_addr <= {half, position[6:0]};
    bank_wdata <= {8'd0, pt_data[23:0]};
  end

  // expected position per bank half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half <= 1'b0;
      progress0 <= 10'd0;
      progress1 <= 10'd0;
    end else if (start_take) begin
      half <= 1'b0;
      progress0 <= 10'd0;
      progress1 <= 10'd0;
    end else begin
      if (accept && !half) begin
        progress0 <= position_next;
      end
      if (accept && half) begin
        progress1 <= position_next;
      end
      if (move) begin
        half <= !half;
        if (half) begin
          progress0 <= 10'd0;
        end else begin
          progress1 <= 10'd0;
        end
      end
    end
  end

  // point field list: signal fields from slot 4, then the data symbols
  assign list_total = (gf ? 13'd2 : 13'd3) + 13'(symbols);
  assign list_more = list_index < list_total;
  assign list_signal = list_index < (gf ? 13'd2 : 13'd3);
  assign list_first_data = list_index == (gf ? 13'd2 : 13'd3);
  assign data_length = sgi ? 10'd495 : 10'd550;

  always_comb begin
    case ({bw40, nsts_m1})
      3'b000: data_points = 10'd56;
      3'b001: data_points = 10'd112;
      3'b010: data_points = 10'd168;
      3'b011: data_points = 10'd224;
      3'b100: data_points = 10'd114;
      3'b101: data_points = 10'd228;
      3'b110: data_points = 10'd342;
      default: data_points = 10'd456;
    endcase
  end

  // A + K, with A = 996 only for greenfield HT-SIG at 40 MHz with four streams
  always_comb begin
    if (!list_signal) begin
      list_lead = 11'd980 + 11'(data_points);
    end else if (gf && bw40 && (nsts_m1 == 2'd3)) begin
      list_lead = 11'd1048;
    end else begin
      list_lead = 11'd1032;
    end
  end

  assign list_prev_length = (list_signal || list_first_data) ? 10'd550 : data_length;

  // slots from the last signal field to the first data symbol
  always_comb begin
    case ({gf, nsts_m1})
      3'b000: signal_gap = 12'd1650;
      3'b001: signal_gap = 12'd2200;
      3'b100: signal_gap = 12'd550;
      3'b101: signal_gap = 12'd1100;
      3'b110,
      3'b111: signal_gap = 12'd2200;
      default: signal_gap = 12'd3300;
    endcase
  end

  always_comb begin
    if (list_index == (gf ? 13'd1 : 13'd2)) begin
      list_step = signal_gap;
    end else if (list_signal) begin
      list_step = 12'd550;
    end else begin
      list_step = 12'(data_length);
    end
  end

  assign fill = packet_open && list_more && !move && (!this_valid || !next_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      this_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (start_take) begin
      this_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (move) begin
      this_valid <= next_valid;
      next_valid <= 1'b0;
    end else if (fill) begin
      if (!this_valid) begin
        this_valid <= 1'b1;
      end else begin
        next_valid <= 1'b1;
      end
    end else if (!packet_open) begin
      this_valid <= 1'b0;
      next_valid <= 1'b0;
    end
  end

  // A fill never coincides with a move or a start word. A reset that is low
  // from power-up shows no falling edge in simulation, so the gate also stays
  // open while the reset is low.
  assign list_load = start_take || fill || !rst_n;

  smap_clock_gate u_gate_list (
    .clk         (clk),
    .enable      (list_load),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk or negedge rst_n) begin
    if (!rst_n) begin
      list_index <= 13'd0;
      list_time <= 22'd0;
    end else if (start_take) begin
      list_index <= 13'd0;
      list_time <= 22'd3300;
    end else begin
      list_index <= list_index + 13'd1;
      list_time <= list_time + 22'(list_step);
    end
  end

  // current and next field bounds
  assign this_load = move || (fill && !this_valid);
  assign next_load = fill && this_valid;

  smap_clock_gate u_gate_this (
    .clk         (clk),
    .enable      (this_load),
    .test_enable (scan_en),
    .gated_clk   (this_clk)
  );

  smap_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge this_clk) begin
    if (move) begin
      this_start <= next_start;
      this_end <= next_end;
      this_signal <= next_signal;
    end else begin
      this_start <= list_time - 22'(list_lead);
      this_end <= list_time - 22'd39 - 22'(list_prev_length);
      this_signal <= list_signal;
    end
  end

  always_ff @(posedge next_clk) begin
    next_start <= list_time - 22'(list_lead);
    next_end <= list_time - 22'd39 - 22'(list_prev_length);
    next_signal <= list_signal;
  end

endmodule
