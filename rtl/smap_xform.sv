// Radix-2 decimation-in-frequency IFFT of 64 or 128 points, in place in one half-buffer of a
// working bank, with natural order in and bit-reversed order out. Each pass reads blocks of 8
// points (16 with two lanes) into a register buffer, runs two to four stages on them and writes
// them back. Two buffers alternate, so that one block computes while the previous one drains and
// the next one loads. A read walker leads, a compute walker follows one block load behind, and
// the compute walker starts a write walker at the end of each of its blocks.
module smap_xform #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  half,           // bit 0 selects the bank in the chain
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        size,
  output logic        busy,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data
);

  localparam int SLOT_BITS = LANES + 2;
  localparam int SLOTS = 8 * LANES;
  localparam int LEAD = SLOTS - 1;

  // Pass plan

  function automatic logic [1:0] last_pass(input logic sz);
    return (LANES == 1 && sz) ? 2'd2 : 2'd1;
  endfunction

  function automatic logic [3:0] last_block(input logic sz);
    if (LANES == 1)
      return sz ? 4'd15 : 4'd7;
    return sz ? 4'd7 : 4'd3;
  endfunction

  function automatic logic [2:0] stage_count(input logic sz, input logic [1:0] pass);
    if (LANES == 1)
      return (sz && pass != 2'd0) ? 3'd2 : 3'd3;
    return (sz && pass == 2'd0) ? 3'd4 : 3'd3;
  endfunction

  function automatic logic [2:0] first_stage(input logic sz, input logic [1:0] pass);
    if (pass == 2'd0)
      return 3'd0;
    if (pass == 2'd1)
      return stage_count(sz, 2'd0);
    return 3'd5;
  endfunction

  function automatic logic [4:0] nominal_period(input logic sz, input logic [1:0] pass);
    if (LANES == 1)
      return {stage_count(sz, pass), 2'b00};
    return 5'd16;
  endfunction

  // The last block of a pass is stretched where the next pass starts on points that this block
  // writes late. Every block of the second pass at 64 points, and with two lanes also at 128,
  // needs the whole first pass.
  function automatic logic [4:0] block_period(input logic sz, input logic [1:0] pass, input logic [3:0] block);
    if (block != last_block(sz) || pass == last_pass(sz) || (LANES == 1 && sz))
      return nominal_period(sz, pass);
    if (LANES == 1)
      return 5'd13;
    return sz ? 5'd21 : 5'd23;
  endfunction

  // Block layout

  function automatic logic [6:0] word_of(input logic sz, input logic [1:0] pass, input logic [3:0] block, input logic [3:0] slot);
    if (LANES == 1 && sz) begin
      if (pass == 2'd0)
        return {slot[2:0], block};
      if (pass == 2'd1)
        return {block[3:2], slot[2:0], block[1:0]};
      return {block, slot[2:0]};
    end
    if (LANES == 1)
      return (pass == 2'd0) ? {1'b0, slot[2:0], block[2:0]} : {1'b0, block[2:0], slot[2:0]};
    if (sz)
      return (pass == 2'd0) ? {slot, block[2:0]} : {block[2:0], slot};
    return (pass == 2'd0) ? {1'b0, slot[2:0], slot[3], block[1:0]} : {1'b0, block[1:0], slot};
  endfunction

  function automatic logic [3:0] insert_bit(input logic [3:0] value, input logic [1:0] pos, input logic bit_value);
    logic [3:0] low_mask;
    low_mask = (4'd1 << pos) - 4'd1;
    return ((value & ~low_mask) << 1) | (4'(bit_value) << pos) | (value & low_mask);
  endfunction

  // Points are loaded and stored in the pair order of the block's first stage.
  function automatic logic [3:0] slot_of_order(input logic sz, input logic [1:0] pass, input logic [3:0] order);
    logic [1:0] span;
    logic [3:0] pair;
    span = 2'(stage_count(sz, pass) - 3'd1);
    pair = (LANES == 1) ? {2'b00, order[2:1]} : {1'b0, order[1], order[3:2]};
    return insert_bit(pair, span, order[0]);
  endfunction

  function automatic logic unused_bin(input logic sz, input logic [6:0] word);
    if (sz)
      return word < 7'd2 || word == 7'd127 || (word >= 7'd59 && word <= 7'd69);
    return word[5:0] == 6'd0 || (word[5:0] >= 6'd29 && word[5:0] <= 6'd35);
  endfunction

  function automatic logic [11:0] walk(input logic sz, input logic [1:0] pass, input logic [3:0] block, input logic [4:0] cycle);
    if (cycle != block_period(sz, pass, block) - 5'd1)
      return {1'b1, pass, block, cycle + 5'd1};
    if (block != last_block(sz))
      return {1'b1, pass, block + 4'd1, 5'd0};
    if (pass != last_pass(sz))
      return {1'b1, pass + 2'd1, 4'd0, 5'd0};
    return 12'd0;
  endfunction

  // Command

  logic       launch;
  logic       size_q;
  logic       top_q;

  assign launch = start && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_q <= 1'b0;
      top_q <= 1'b0;
    end else if (launch) begin
      size_q <= size;
      top_q <= half[1];
    end
  end

  // Read walker

  logic       rw_on;
  logic [1:0] rw_pass;
  logic [3:0] rw_block;
  logic [4:0] rw_cycle;
  logic       rw_reading;
  logic [3:0] rw_slot;
  logic [6:0] rw_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      {rw_on, rw_pass, rw_block, rw_cycle} <= 12'd0;
    else if (launch)
      {rw_on, rw_pass, rw_block, rw_cycle} <= {1'b1, 11'd0};
    else if (rw_on)
      {rw_on, rw_pass, rw_block, rw_cycle} <= walk(size_q, rw_pass, rw_block, rw_cycle);
  end

  assign rw_reading = rw_on && rw_cycle < 5'(SLOTS);
  assign rw_slot = slot_of_order(size_q, rw_pass, rw_cycle[3:0]);
  assign rw_word = word_of(size_q, rw_pass, rw_block, rw_slot);

  // Loads

  logic                 load1_zero;
  logic [SLOT_BITS:0]   load1_index;
  logic                 load2_valid;
  logic                 load2_zero;
  logic [SLOT_BITS:0]   load2_index;
  logic                 land_valid;
  logic                 land_zero;
  logic [SLOT_BITS:0]   land_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      load1_zero <= 1'b0;
      load2_valid <= 1'b0;
      land_valid <= 1'b0;
    end else begin
      rd_en <= rw_reading && !(rw_pass == 2'd0 && unused_bin(size_q, rw_word));
      load1_zero <= rw_reading && rw_pass == 2'd0 && unused_bin(size_q, rw_word);
      load2_valid <= rd_en || load1_zero;
      land_valid <= load2_valid;
    end
  end

  logic                 read_clk;

  smap_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (rw_reading),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_addr <= {top_q, rw_word};
    load1_index <= {rw_block[0], rw_slot[SLOT_BITS-1:0]};
  end

  always_ff @(posedge clk) begin
    load2_zero <= load1_zero;
    load2_index <= load1_index;
    land_zero <= load2_zero;
    land_index <= load2_index;
  end

  // Compute walker

  logic       cw_on;
  logic [1:0] cw_pass;
  logic [3:0] cw_block;
  logic [4:0] cw_cycle;
  logic       cw_go;
  logic [1:0] cw_stage;
  logic [1:0] cw_span;
  logic [2:0] cw_global;

  assign cw_go = rw_on && rw_pass == 2'd0 && rw_block == 4'd0 && rw_cycle == 5'(LEAD - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      {cw_on, cw_pass, cw_block, cw_cycle} <= 12'd0;
    else if (cw_go)
      {cw_on, cw_pass, cw_block, cw_cycle} <= {1'b1, 11'd0};
    else if (cw_on)
      {cw_on, cw_pass, cw_block, cw_cycle} <= walk(size_q, cw_pass, cw_block, cw_cycle);
  end

  assign cw_stage = cw_cycle[3:2];
  assign cw_span = 2'(stage_count(size_q, cw_pass) - 3'd1 - 3'(cw_stage));
  assign cw_global = first_stage(size_q, cw_pass) + 3'(cw_stage);

  // Butterfly issue
  //
  // A sum is back in the buffer the cycle after issue and a twiddled difference four cycles
  // after. Taking every stage in plain pair order, four cycles a stage, keeps each operand ready
  // in time, so a block never waits on its own results.

  logic                 op_valid;
  logic                 op_buffer;
  logic [SLOT_BITS-1:0] op_high [LANES];
  logic [2*SLOTS-1:0]   op_a_pick [LANES];
  logic [2*SLOTS-1:0]   op_c_pick [LANES];
  logic [6:0]           op_phase [LANES];
  logic                 tag1_valid;
  logic                 tag1_buffer;
  logic [SLOT_BITS-1:0] tag1_high [LANES];
  logic                 tag2_valid;
  logic                 tag2_buffer;
  logic [SLOT_BITS-1:0] tag2_high [LANES];
  logic                 tag3_valid;
  logic                 tag3_buffer;
  logic [SLOT_BITS-1:0] tag3_high [LANES];

  logic [31:0] buffer_words [2*SLOTS];
  logic [31:0] sum_word [LANES];
  logic [31:0] diff_word [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
      tag3_valid <= 1'b0;
    end else begin
      op_valid <= cw_on && cw_cycle[4:2] < stage_count(size_q, cw_pass);
      tag1_valid <= op_valid;
      tag2_valid <= tag1_valid;
      tag3_valid <= tag2_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_buffer <= cw_block[0];
    tag1_buffer <= op_buffer;
    tag2_buffer <= tag1_buffer;
    tag3_buffer <= tag2_buffer;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [3:0]  pair;
    logic [3:0]  low_slot;
    logic [6:0]  low_word;
    logic [6:0]  low_position;
    logic [31:0] a_word;
    logic [31:0] c_word;

    assign pair = (LANES == 1) ? {2'b00, cw_cycle[1:0]} : {1'b0, 1'(lane), cw_cycle[1:0]};
    assign low_slot = insert_bit(pair, cw_span, 1'b0);
    assign low_word = word_of(size_q, cw_pass, cw_block, low_slot);
    assign low_position = size_q ? low_word : {low_word[5:0], 1'b0};

    // The operand words are picked by one-hot registers. Decoded from the
    // slot numbers, the picks fanned out to every bit of both multiplexers
    // and took 1.7 ns of the 6.25 ns cycle before the first multiplexer gate.
    always_ff @(posedge clk) begin
      op_high[lane] <= low_slot[SLOT_BITS-1:0] | (SLOT_BITS'(1) << cw_span);
      op_a_pick[lane] <= (2*SLOTS)'(1) << {cw_block[0], low_slot[SLOT_BITS-1:0]};
      op_c_pick[lane] <= (2*SLOTS)'(1) << {cw_block[0], low_slot[SLOT_BITS-1:0] | (SLOT_BITS'(1) << cw_span)};
      op_phase[lane] <= low_position << cw_global;
      tag1_high[lane] <= op_high[lane];
      tag2_high[lane] <= tag1_high[lane];
      tag3_high[lane] <= tag2_high[lane];
    end

    always_comb begin
      a_word = 32'd0;
      c_word = 32'd0;
      for (int w = 0; w < 2 * SLOTS; w++) begin
        if (op_a_pick[lane][w])
          a_word = a_word | buffer_words[w];
        if (op_c_pick[lane][w])
          c_word = c_word | buffer_words[w];
      end
    end

    smap_butterfly u_butterfly (
      .clk           (clk),
      .scan_en       (scan_en),
      .operand_valid (op_valid),
      .product_valid (tag1_valid),
      .result_valid  (tag2_valid),
      .a_word        (a_word),
      .c_word        (c_word),
      .phase         (op_phase[lane]),
      .sum_word      (sum_word[lane]),
      .diff_word     (diff_word[lane])
    );
  end

  // Register buffers, one clock gate a word

  for (genvar w = 0; w < 2 * SLOTS; w++) begin : g_word
    logic        word_write;
    logic [31:0] word_next;
    logic        word_clk;
    logic [31:0] buffer_word;

    always_comb begin
      word_write = land_valid && land_index == (SLOT_BITS + 1)'(w);
      word_next = land_zero ? 32'd0 : rd_data;
      for (int lane = 0; lane < LANES; lane++) begin
        if (op_valid && op_a_pick[lane][w]) begin
          word_write = 1'b1;
          word_next = sum_word[lane];
        end
        if (tag3_valid && {tag3_buffer, tag3_high[lane]} == (SLOT_BITS + 1)'(w)) begin
          word_write = 1'b1;
          word_next = diff_word[lane];
        end
      end
    end

    smap_clock_gate u_gate_word (
      .clk         (clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      buffer_word <= word_next;
    end

    assign buffer_words[w] = buffer_word;
  end

  // Write walker

  logic                 ww_trigger;
  logic                 ww_on;
  logic [1:0]           ww_pass;
  logic [3:0]           ww_block;
  logic [SLOT_BITS-1:0] ww_order;
  logic [3:0]           ww_slot;
  logic [3:0]           ww_first_slot;
  logic [3:0]           ww_next_slot;
  logic [2*SLOTS-1:0]   ww_pick;
  logic [31:0]          ww_word;

  assign ww_trigger = cw_on && cw_cycle == nominal_period(size_q, cw_pass) - 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ww_on <= 1'b0;
      ww_pass <= 2'd0;
      ww_block <= 4'd0;
      ww_order <= '0;
    end else if (ww_trigger) begin
      ww_on <= 1'b1;
      ww_pass <= cw_pass;
      ww_block <= cw_block;
      ww_order <= '0;
    end else if (ww_on) begin
      ww_on <= ww_order != SLOT_BITS'(SLOTS - 1);
      ww_order <= ww_order + 1'b1;
    end
  end

  assign ww_slot = slot_of_order(size_q, ww_pass, 4'(ww_order));

  // The word to write back is picked by a one-hot register, set a cycle
  // ahead from the walker's next order. Decoded from the order in the same
  // cycle as the multiplexer, it missed 6.25 ns.
  assign ww_first_slot = slot_of_order(size_q, cw_pass, 4'd0);
  assign ww_next_slot = slot_of_order(size_q, ww_pass, 4'(ww_order + 1'b1));

  always_ff @(posedge clk) begin
    if (ww_trigger)
      ww_pick <= (2*SLOTS)'(1) << {cw_block[0], ww_first_slot[SLOT_BITS-1:0]};
    else if (ww_on)
      ww_pick <= (2*SLOTS)'(1) << {ww_block[0], ww_next_slot[SLOT_BITS-1:0]};
  end

  always_comb begin
    ww_word = 32'd0;
    for (int w = 0; w < 2 * SLOTS; w++) begin
      if (ww_pick[w])
        ww_word = ww_word | buffer_words[w];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      wr_en <= 1'b0;
    else
      wr_en <= ww_on;
  end

  logic                 write_clk;

  smap_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (ww_on),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= {top_q, word_of(size_q, ww_pass, ww_block, ww_slot)};
    wr_data <= ww_word;
  end

  assign busy = rw_on || cw_on || ww_on || wr_en;

  // Checks

  logic [1:0]           source_pass;
  logic [3:0]           source_block;
  logic [SLOT_BITS-1:0] source_order;
  logic                 source_written;

  // block and load order of a word, the inverse of word_of and slot_of_order
  function automatic logic [SLOT_BITS+3:0] place_of(input logic sz, input logic [1:0] pass, input logic [6:0] word);
    logic [3:0] block;
    logic [3:0] slot;
    logic [1:0] span;
    logic [3:0] low_mask;
    logic [2:0] pair;
    logic [SLOT_BITS-1:0] order;
    if (LANES == 1 && sz) begin
      block = (pass == 2'd0) ? word[3:0] : (pass == 2'd1) ? {word[6:5], word[1:0]} : word[6:3];
      slot = (pass == 2'd0) ? {1'b0, word[6:4]} : (pass == 2'd1) ? {1'b0, word[4:2]} : {1'b0, word[2:0]};
    end else if (LANES == 1) begin
      block = (pass == 2'd0) ? {1'b0, word[2:0]} : {1'b0, word[5:3]};
      slot = (pass == 2'd0) ? {1'b0, word[5:3]} : {1'b0, word[2:0]};
    end else if (sz) begin
      block = (pass == 2'd0) ? {1'b0, word[2:0]} : {1'b0, word[6:4]};
      slot = (pass == 2'd0) ? word[6:3] : word[3:0];
    end else begin
      block = (pass == 2'd0) ? {2'b00, word[1:0]} : {2'b00, word[5:4]};
      slot = (pass == 2'd0) ? {word[2], word[5:3]} : word[3:0];
    end
    span = 2'(stage_count(sz, pass) - 3'd1);
    low_mask = (4'd1 << span) - 4'd1;
    pair = 3'(((slot >> 1) & ~low_mask) | (slot & low_mask));
    if (LANES == 1)
      order = SLOT_BITS'({pair[1:0], slot[span]});
    else
      order = SLOT_BITS'({pair[1:0], pair[2], slot[span]});
    return {block, order};
  endfunction

  assign source_pass = rw_pass - 2'd1;
  assign {source_block, source_order} = place_of(size_q, source_pass, rw_word);
  assign source_written = ww_pass > source_pass || (ww_pass == source_pass && (ww_block > source_block || (ww_block == source_block && (!ww_on || ww_order > source_order))));

  // a point of the previous pass is read only after its write
  assert property (@(posedge clk) disable iff (!rst_n) (rw_reading && rw_pass != 2'd0) |-> source_written);

  // no two writers on one buffer word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) (land_valid && op_valid) |-> !op_a_pick[lane][land_index]);
    assert property (@(posedge clk) disable iff (!rst_n) (land_valid && tag3_valid) |-> land_index != {tag3_buffer, tag3_high[lane]});
    assert property (@(posedge clk) disable iff (!rst_n) (op_valid && tag3_valid) |-> !op_a_pick[lane][{tag3_buffer, tag3_high[lane]}]);
  end

  // one transform at a time
  assert property (@(posedge clk) disable iff (!rst_n) start |-> !busy);

endmodule
