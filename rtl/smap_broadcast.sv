// Broadcast of one field to the four chains, one point per cycle, tone-major
// over the field's streams. Point fields are read from the stream banks, the
// training fields come from the preamble generator. A read whose point had
// not been taken three cycles earlier gives zero and is counted. Every point
// leaves through the rotator, whose phase carries the stream's HT cyclic shift
// on mapped fields and the j of the upper 40 MHz tones on every field.
module smap_broadcast (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        packet_start,
  input  logic        bw40,
  input  logic [1:0]  nsts_m1,
  input  logic [27:0] ht_csd,

  input  logic        go,
  input  logic [1:0]  field_kind,
  input  logic        field_legacy,
  input  logic        field_first_mapped,
  input  logic [1:0]  field_half,
  input  logic [1:0]  field_ltf,

  input  logic [9:0]  progress0,
  input  logic [9:0]  progress1,

  output logic [3:0]  bank_read,
  output logic [7:0]  bank_addr,
  input  logic [23:0] bank_data0,
  input  logic [23:0] bank_data1,
  input  logic [23:0] bank_data2,
  input  logic [23:0] bank_data3,

  input  logic        matrix_valid,
  input  logic        swap_now,
  output logic        map_first,

  output logic        bc_valid,
  output logic [23:0] bc_point,
  output logic [6:0]  bc_bin,
  output logic [1:0]  bc_stream,
  output logic        bc_last,
  output logic        bc_map_start,
  output logic [1:0]  bc_map_half,
  output logic [1:0]  bc_map_mode,

  output logic        inc_under,
  output logic        inc_nomat
);

  localparam logic [1:0] KIND_STF    = 2'd0;
  localparam logic [1:0] KIND_LTF    = 2'd1;
  localparam logic [1:0] KIND_SIGNAL = 2'd2;
  localparam logic [1:0] KIND_DATA   = 2'd3;

  logic              running;
  logic              launch;
  logic              point_half;
  logic [6:0]        tone_index;
  logic signed [6:0] tone;
  logic [1:0]        stream;

  logic [1:0]        streams_m1;
  logic              point_field;
  logic              stream_last;
  logic              tone_last;
  logic signed [6:0] tone_first;
  logic signed [6:0] tone_next;

  logic signed [6:0] signal_tone;
  logic [6:0]        point_index;
  logic              have_point;
  logic [9:0]        read_key;
  logic              read_present;
  logic              read_repeat;
  logic [9:0]        progress_sel;
  logic [9:0]        progress_d1;
  logic [9:0]        progress_d2;
  logic [1:0]        read_bank;
  logic              map_ready;

  // stage 1 (read + 1)
  logic              s1_valid;
  logic [1:0]        s1_stream;
  logic              s1_last;
  logic signed [6:0] s1_tone;
  logic              s1_take;
  logic [1:0]        s1_bank;
  logic              s1_upper;
  logic [6:0]        s1_shift;
  logic [11:0]       gen_i;
  logic [11:0]       gen_q;
  logic              gen_negate;

  // stage 2 (read + 2)
  logic              s2_valid;
  logic [1:0]        s2_stream;
  logic              s2_last;
  logic [6:0]        s2_bin;
  logic              s2_generated;
  logic              s2_take;
  logic [1:0]        s2_bank;
  logic              s2_negate;
  logic [6:0]        s2_phase;
  logic [11:0]       s2_gen_i;
  logic [11:0]       s2_gen_q;
  logic [23:0]       bank_q [4];

  logic [23:0]       point_raw;
  logic [11:0]       signed_i;
  logic [11:0]       signed_q;
  logic [11:0]       rotate_i;
  logic [11:0]       rotate_q;

  // stages 3 to 5 beside the rotator
  logic              side_load;
  logic [2:0]        side_valid;
  logic [1:0]        side_stream [3];
  logic [2:0]        side_last;
  logic [6:0]        side_bin [3];

  logic              stage1_clk;
  logic              stage2_clk;
  logic              side_clk;
  logic              bank_clk;

  assign streams_m1 = field_legacy ? 2'd0 : nsts_m1;
  assign point_field = field_kind[1];
  assign stream_last = (stream == streams_m1);
  assign tone_last = bw40 ? (tone_index == 7'd113) : (tone_index == 7'd55);
  assign tone_first = bw40 ? -7'sd58 : -7'sd28;

  // next tone, skipping the unused centre tones
  always_comb begin
    if (bw40 && (tone == -7'sd2)) begin
      tone_next = 7'sd2;
    end else if (!bw40 && (tone == -7'sd1)) begin
      tone_next = 7'sd1;
    end else begin
      tone_next = tone + 7'sd1;
    end
  end

  // read counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      launch <= 1'b0;
      point_half <= 1'b0;
      tone_index <= 7'd0;
      tone <= 7'sd0;
      stream <= 2'd0;
    end else begin
      launch <= go;
      if (go) begin
        running <= 1'b1;
        tone_index <= 7'd0;
        tone <= tone_first;
        stream <= 2'd0;
      end else if (running) begin
        if (!stream_last) begin
          stream <= stream + 2'd1;
        end else begin
          stream <= 2'd0;
          tone_index <= tone_index + 7'd1;
          tone <= tone_next;
          if (tone_last) begin
            running <= 1'b0;
          end
        end
      end
      if (packet_start) begin
        point_half <= 1'b0;
      end else if (running && stream_last && tone_last && point_field) begin
        point_half <= !point_half;
      end
    end
  end

  // signal field: tone to point index, 40 MHz copies at -32 and +32
  always_comb begin
    if (!bw40) begin
      signal_tone = tone;
    end else if (tone[6]) begin
      signal_tone = tone + 7'sd32;
    end else begin
      signal_tone = tone - 7'sd32;
    end
  end

  always_comb begin
    if (field_kind == KIND_DATA) begin
      point_index = tone_index;
      have_point = 1'b1;
      read_bank = stream;
    end else begin
      point_index = signal_tone[6] ? 7'(signal_tone + 7'sd26) : 7'(signal_tone + 7'sd25);
      have_point = (field_kind == KIND_SIGNAL) && (signal_tone != 7'sd0) &&
                   (signal_tone >= -7'sd26) && (signal_tone <= 7'sd26);
      read_bank = 2'd0;
    end
  end

  // A point taken at r - 3 is in the progress seen two cycles late.
  assign progress_sel = point_half ? progress1 : progress0;

  always_ff @(posedge clk) begin
    progress_d1 <= progress_sel;
    progress_d2 <= progress_d1;
  end

  assign read_key = {1'b0, read_bank, point_index};
  assign read_present = read_key < progress_d2;

  // Greenfield HT-SIG gives every stream of a tone the same point, so a bank
  // read whose point the previous cycle already fetched is left out. The
  // macro holds its output while its port is idle.
  assign read_repeat = (field_kind == KIND_SIGNAL) && (stream != 2'd0) && s1_take;

  // only reads whose point is there
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read[b] = running && have_point && read_present && !read_repeat && (read_bank == 2'(b));
    end
  end

  assign bank_addr = {point_half, point_index};

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      inc_under <= 1'b0;
    end else begin
      s1_valid <= running;
      inc_under <= running && have_point && !read_present;
    end
  end

  smap_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_stream <= stream;
    s1_last <= stream_last;
    s1_tone <= tone;
    s1_take <= have_point && read_present;
    s1_bank <= read_bank;
    s1_upper <= bw40 && !tone[6];
    s1_shift <= field_legacy ? 7'd0 : ht_csd[7 * stream +: 7];
  end

  // HT-LTF n of stream s takes the sign P[s][n-1], which is -1 where n-1 = s+1 mod 4.
  assign gen_negate = !field_legacy && (field_ltf == s1_stream + 2'd1);

  smap_preamble u_preamble (
    .short_field (field_kind == KIND_STF),
    .legacy      (field_legacy),
    .bw40        (bw40),
    .nsts_m1     (nsts_m1),
    .negate      (gen_negate && (field_kind == KIND_LTF)),
    .tone        (s1_tone),
    .value_i     (gen_i),
    .value_q     (gen_q)
  );

  // Stage 2. The bank outputs go straight into registers, loaded after a read
  // whose point is used. A bank that was not read gives its held output again.
  smap_clock_gate u_gate_bank (
    .clk         (clk),
    .enable      (s1_valid && s1_take),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_q[0] <= bank_data0;
    bank_q[1] <= bank_data1;
    bank_q[2] <= bank_data2;
    bank_q[3] <= bank_data3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  smap_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  // The j of a 40 MHz field's tones above 0 is a quarter turn (phase 32) added
  // to the HT cyclic shift, so it is applied once, for every field.
  always_ff @(posedge stage2_clk) begin
    s2_stream <= s1_stream;
    s2_last <= s1_last;
    s2_bin <= bw40 ? s1_tone : {1'b0, s1_tone[5:0]};
    s2_generated <= !point_field;
    s2_take <= s1_take;
    s2_bank <= s1_bank;
    s2_negate <= (field_kind == KIND_SIGNAL) && !field_legacy && (s1_stream == 2'd3);
    s2_phase <= 7'(s1_tone * s1_shift) + {1'b0, s1_upper, 5'd0};
    s2_gen_i <= gen_i;
    s2_gen_q <= gen_q;
  end

  function automatic logic [11:0] negate_sat(input logic [11:0] value);
    return (value == 12'h800) ? 12'h7ff : -value;
  endfunction

  // sign, then rotation
  assign point_raw = s2_take ? bank_q[s2_bank] : 24'd0;
  assign signed_i = s2_negate ? negate_sat(point_raw[11:0]) : point_raw[11:0];
  assign signed_q = s2_negate ? negate_sat(point_raw[23:12]) : point_raw[23:12];
  assign rotate_i = s2_generated ? s2_gen_i : signed_i;
  assign rotate_q = s2_generated ? s2_gen_q : signed_q;

  smap_rotator u_rotator (
    .clk          (clk),
    .scan_en      (scan_en),
    .operand_load (s2_valid),
    .product_load (side_valid[0]),
    .result_load  (side_valid[1]),
    .in_i         (rotate_i),
    .in_q         (rotate_q),
    .in_phase     (s2_phase),
    .out_i        (bc_point[11:0]),
    .out_q        (bc_point[23:12])
  );

  // point sideband, in step with the rotator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= 3'd0;
    end else begin
      side_valid <= {side_valid[1:0], s2_valid};
    end
  end

  // The sideband shifts while any of its first three stages holds a point, so
  // every point leaves with its own bin, stream and last flag.
  assign side_load = s2_valid || side_valid[0] || side_valid[1];

  smap_clock_gate u_gate_side (
    .clk         (clk),
    .enable      (side_load),
    .test_enable (scan_en),
    .gated_clk   (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_stream[0] <= s2_stream;
    side_stream[1] <= side_stream[0];
    side_stream[2] <= side_stream[1];
    side_last <= {side_last[1:0], s2_last};
    side_bin[0] <= s2_bin;
    side_bin[1] <= side_bin[0];
    side_bin[2] <= side_bin[1];
  end

  assign bc_valid = side_valid[2];
  assign bc_stream = side_stream[2];
  assign bc_last = side_last[2];
  assign bc_bin = side_bin[2];

  // map command at the broadcast start
  assign map_first = launch && field_first_mapped;
  assign map_ready = matrix_valid || swap_now;
  assign inc_nomat = launch && !field_legacy && !map_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_map_start <= 1'b0;
    end else begin
      bc_map_start <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      bc_map_half <= field_half;
      if (field_legacy) begin
        bc_map_mode <= 2'd1;
      end else if (map_ready) begin
        bc_map_mode <= 2'd2;
      end else begin
        bc_map_mode <= 2'd0;
      end
    end
  end

endmodule
