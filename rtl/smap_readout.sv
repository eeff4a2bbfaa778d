// Sample readout of the field on air. A command arms a lead counter, and the
// first read of the slot is launched so that sample 0 leaves the chain 16
// cycles after the command reached the chain port. Reads then follow the
// pattern floor(m * 55 / R), kept as a remainder modulo R, and walk the time
// index circularly through the half-buffer in bit-reversed order. The running
// readout keeps its own copy of the command, because the next command arrives
// a few cycles before the last sample of a 495-cycle slot has been read.
module smap_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        rd_start,
  input  logic [1:0]  rd_half,
  input  logic        rd_size,
  input  logic [7:0]  rd_count,
  input  logic [6:0]  rd_offset,
  input  logic        rd_legacy,
  input  logic [3:0]  lcs,
  output logic        bank_rd_en,
  output logic        bank_rd_bank,
  output logic [7:0]  bank_rd_addr,
  input  logic [31:0] bank0_data,
  input  logic [31:0] bank1_data,
  output logic        smp_valid,
  output logic [23:0] smp_data
);

  // cycles from the registered command to the cycle before the first read
  localparam logic [3:0] LEAD = 4'd11;

  logic [3:0]  lead;
  logic        launch;
  logic [7:0]  remaining;
  logic [2:0]  gap_wait;
  logic [7:0]  remaining_next;
  logic [2:0]  gap_next;
  logic [3:0]  phase;
  logic [6:0]  index;
  logic [1:0]  run_half;
  logic        run_size;
  logic        fire;
  logic [4:0]  shift;
  logic [6:0]  start_index;
  logic [6:0]  next_index;
  logic [4:0]  phase_sum;
  logic        carry;
  logic [6:0]  word;
  logic        fire_d1;
  logic        fire_d2;
  logic        bank_d1;
  logic        bank_d2;
  logic [31:0] bank_word;
  logic        position_clk;
  logic        sample_clk;

  function automatic logic [11:0] round_sat12(input logic signed [15:0] y);
    logic signed [16:0] scaled;
    scaled = (17'(y) + 17'sd2) >>> 2;
    if (scaled > 17'sd2047)
      return 12'h7ff;
    else if (scaled < -17'sd2048)
      return 12'h800;
    else
      return scaled[11:0];
  endfunction

  // command lead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lead <= 4'd0;
    else if (rd_start)
      lead <= LEAD;
    else if (lead != 4'd0)
      lead <= lead - 4'd1;
  end

  assign launch = (lead == 4'd1);

  // first time index
  assign shift = rd_legacy ? (rd_size ? {lcs, 1'b0} : {1'b0, lcs}) : 5'd0;
  assign start_index = (rd_offset + {2'd0, shift}) & {rd_size, 6'h3f};

  // strobe pattern
  assign phase_sum = {1'b0, phase} + 5'd7;
  assign carry = run_size ? phase_sum[4] : (phase_sum >= 5'd8);
  assign next_index = (index + 7'd1) & {run_size, 6'h3f};

  always_comb begin
    remaining_next = remaining;
    gap_next = gap_wait;
    if (launch) begin
      remaining_next = rd_count;
      gap_next = 3'd0;
    end else if (fire) begin
      remaining_next = remaining - 8'd1;
      gap_next = (run_size ? 3'd2 : 3'd5) + {2'd0, carry};
    end else if (remaining != 8'd0) begin
      gap_next = gap_wait - 3'd1;
    end
  end

  // The read strobe is registered from the next count and gap, so that the
  // bank enables leave a register. Decoded from the count it missed the
  // working bank's enable setup at 6.25 ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 8'd0;
      gap_wait <= 3'd0;
      fire <= 1'b0;
    end else begin
      remaining <= remaining_next;
      gap_wait <= gap_next;
      fire <= (remaining_next != 8'd0) && (gap_next == 3'd0);
    end
  end

  smap_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (launch || fire),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (launch) begin
      phase <= 4'd0;
      index <= start_index;
      run_half <= rd_half;
      run_size <= rd_size;
    end else begin
      phase <= carry ? (phase_sum[3:0] & {run_size, 3'h7}) : phase_sum[3:0];
      index <= next_index;
    end
  end

  // bank read in bit-reversed order
  assign word = run_size ? {index[0], index[1], index[2], index[3], index[4], index[5], index[6]}
                         : {1'b0, index[0], index[1], index[2], index[3], index[4], index[5]};

  assign bank_rd_en = fire;
  assign bank_rd_bank = run_half[0];
  assign bank_rd_addr = {run_half[1], word};

  // port register to sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fire_d1 <= 1'b0;
      fire_d2 <= 1'b0;
    end else begin
      fire_d1 <= fire;
      fire_d2 <= fire_d1;
    end
  end

  always_ff @(posedge clk) begin
    bank_d1 <= run_half[0];
    bank_d2 <= bank_d1;
  end

  assign bank_word = bank_d2 ? bank1_data : bank0_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      smp_valid <= 1'b0;
    else
      smp_valid <= fire_d2;
  end

  // The sample register also opens in the cycle after a sample, so that the
  // data returns to zero with the strobe, and while rst_n is low: a reset that
  // is low from power-up shows no falling edge in simulation, and the register
  // must read zero from the reset on.
  smap_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (fire_d2 || smp_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n)
      smp_data <= 24'd0;
    else
      smp_data <= fire_d2 ? {round_sat12(bank_word[31:16]), round_sat12(bank_word[15:0])} : 24'd0;
  end

endmodule
