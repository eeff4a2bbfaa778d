// Matrix port. Every word taken goes to the shadow copy of the chain it names.
// Sets are counted against MAT_SIZE as copied at their first word, and a
// complete set holds the port until the swap, which happens at the first
// mapped field of a packet or eight cycles after completion or packet close.
module smap_matrix_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        mat_valid,
  output logic        mat_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] mat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  mat_size,

  input  logic        packet_open,
  input  logic        map_first,
  output logic        swap_now,

  output logic        matrix_valid,
  output logic        swap_pending,
  output logic        active_copy,
  output logic        set_open,

  input  logic        bist_hold,
  input  logic        bist_accept,

  output logic [3:0]  mw_valid,
  output logic [7:0]  mw_addr,
  output logic [47:0] mw_data,
  output logic        mw_swap,

  output logic        inc_short
);

  logic       take;
  logic       last;
  logic [9:0] count;
  logic [9:0] set_size;
  logic [9:0] size_now;
  logic       overrun;
  logic       at_size;
  logic       complete;
  logic [3:0] settle;
  logic [3:0] idle;
  logic       pending_next;
  logic       word_load;
  logic       word_clk;

  assign take = mat_valid && mat_ready;
  assign last = mat_data[58];
  assign size_now = (count == 10'd0) ? mat_size : set_size;
  assign at_size = (count + 10'd1 == size_now) && !overrun;
  assign complete = take && last && at_size;
  assign set_open = (count != 10'd0);

  // A reset that is low from power-up shows no falling edge in simulation, so
  // the gates of registers with a reset stay open while it is low.
  assign word_load = take || !rst_n;

  smap_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  // set counting
  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 10'd0;
      set_size <= 10'd0;
      overrun <= 1'b0;
    end else begin
      if (count == 10'd0) begin
        set_size <= mat_size;
      end
      if (last) begin
        count <= 10'd0;
        overrun <= 1'b0;
      end else begin
        count <= count + 10'd1;
        overrun <= overrun || at_size;
      end
    end
  end

  // Settle counts cycles since the last word, idle cycles since the packet closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 4'd0;
      idle <= 4'd8;
    end else begin
      if (complete) begin
        settle <= 4'd1;
      end else if (settle != 4'd8) begin
        settle <= settle + 4'd1;
      end
      if (packet_open) begin
        idle <= 4'd0;
      end else if (idle != 4'd8) begin
        idle <= idle + 4'd1;
      end
    end
  end

  assign swap_now = swap_pending && (settle == 4'd8) &&
                    (packet_open ? map_first : (idle == 4'd8));
  assign pending_next = complete || (swap_pending && !swap_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      matrix_valid <= 1'b0;
      active_copy <= 1'b0;
      mat_ready <= 1'b0;
      mw_valid <= 4'd0;
      mw_swap <= 1'b0;
      inc_short <= 1'b0;
    end else begin
      swap_pending <= pending_next;
      // A short set is counted in the cycle after its last word, so that the
      // port's paths end here and not at the counter's clock gate.
      inc_short <= take && last && !at_size;
      mat_ready <= !pending_next && !bist_hold;
      mw_swap <= swap_now;
      if (swap_now) begin
        matrix_valid <= 1'b1;
        active_copy <= !active_copy;
      end
      // The self-test overwrites both copies.
      if (bist_accept) begin
        matrix_valid <= 1'b0;
      end
      for (int c = 0; c < 4; c++) begin
        mw_valid[c] <= take && (mat_data[57:56] == 2'(c));
      end
    end
  end

  // word to the shadow copies
  always_ff @(posedge word_clk) begin
    mw_addr <= {mat_data[54:48], mat_data[55]};
    mw_data <= mat_data[47:0];
  end

endmodule
