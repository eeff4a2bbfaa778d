// Memory self-test sequencer of one level. A start raises the BIST enables of
// every macro at once, waits out the quiet edges that the macros ask for, and
// then issues March C- one operation a cycle: port A with a solid and a
// checkerboard background, then port B the same way. Each wrapper registers
// the operation beside its macro, compares its reads and keeps a sticky fail
// flag, which the start clears. The compare pipeline is kept here once for
// every wrapper: a read issued in cycle t leaves its macro in t + 2, when
// bist_read_a or bist_read_b opens the read registers, and is compared in
// t + 3 under bist_check_a or bist_check_b against the expected background.
// The enables fall after the last compare, and done rises one cycle later.
module smap_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       start,
  output logic       busy,
  output logic       done,

  output logic       bist_clear,
  output logic       bist_enable,
  output logic       bist_op_a,
  output logic       bist_op_b,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_even,
  output logic       bist_odd,

  output logic       bist_read_a,
  output logic       bist_read_b,
  output logic       bist_check_a,
  output logic       bist_check_b,
  output logic       bist_expected_even,
  output logic       bist_expected_odd
);

  logic       launch;
  logic       finish;
  logic       lead;
  logic       issuing;
  logic [1:0] drain;
  logic       sequencer_clk;

  // position in the test: phase, March element, address, second operation
  logic [1:0] phase;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       paired;
  logic       down;
  logic       element_end;
  logic       last_operation;
  logic       invert;
  logic       write;
  logic       background_even;
  logic       background_odd;

  // compare pipeline, one stage behind the operation
  logic       read_a_staged;
  logic       read_b_staged;
  logic       even_staged;
  logic       odd_staged;
  logic       even_read;
  logic       odd_read;

  // A start while a test runs is ignored.
  assign launch = start && !busy;
  assign finish = busy && !bist_enable;
  assign bist_clear = launch;

  // A reset that is low from power-up shows no falling edge in simulation, so
  // the gate also stays open while it is low.
  smap_clock_gate u_gate_sequencer (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  // run control
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      bist_enable <= 1'b0;
      lead <= 1'b0;
      issuing <= 1'b0;
      drain <= 2'd0;
    end else if (launch) begin
      busy <= 1'b1;
      done <= 1'b0;
      bist_enable <= 1'b1;
      lead <= 1'b1;
    end else begin
      lead <= 1'b0;
      if (lead) begin
        issuing <= 1'b1;
      end
      if (last_operation) begin
        issuing <= 1'b0;
      end
      if (last_operation || drain != 2'd0) begin
        drain <= drain + 2'd1;
      end
      if (drain == 2'd3) begin
        bist_enable <= 1'b0;
      end
      if (finish) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // March C-: M0 up w D, M1 up r D w ~D, M2 up r ~D w D, M3 down r D w ~D,
  // M4 down r ~D w D, M5 up r D
  assign paired = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign element_end = (!paired || second) && (address == (down ? 8'd0 : 8'd255));
  assign last_operation = issuing && (phase == 2'd3) && (element == 3'd5) && (address == 8'd255);

  always_ff @(posedge sequencer_clk) begin
    if (launch) begin
      phase <= 2'd0;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
    end else if (issuing) begin
      second <= paired && !second;
      if (element_end) begin
        if (element == 3'd5) begin
          element <= 3'd0;
          phase <= phase + 2'd1;
        end else begin
          element <= element + 3'd1;
        end
        address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end else if (!paired || second) begin
        address <= down ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // operation of this cycle
  assign write = (element == 3'd0) || (paired && second);
  assign invert = paired && (second ^ (element == 3'd2 || element == 3'd4));

  // bit i of the checkerboard word at address a is (i + a) mod 2
  assign background_even = phase[0] && address[0];
  assign background_odd = phase[0] && !address[0];

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_op_a <= 1'b0;
      bist_op_b <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_op_a <= issuing && !phase[1];
      bist_op_b <= issuing && phase[1];
      bist_write <= issuing && write;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    bist_address <= address;
    bist_even <= background_even ^ invert;
    bist_odd <= background_odd ^ invert;
  end

  // compare pipeline, in step with the wrappers' operation stage
  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_a_staged <= 1'b0;
      read_b_staged <= 1'b0;
      bist_read_a <= 1'b0;
      bist_read_b <= 1'b0;
      bist_check_a <= 1'b0;
      bist_check_b <= 1'b0;
    end else begin
      read_a_staged <= bist_op_a && !bist_write;
      read_b_staged <= bist_op_b && !bist_write;
      bist_read_a <= read_a_staged;
      bist_read_b <= read_b_staged;
      bist_check_a <= bist_read_a;
      bist_check_b <= bist_read_b;
    end
  end

  always_ff @(posedge sequencer_clk) begin
    even_staged <= bist_even;
    odd_staged <= bist_odd;
    even_read <= even_staged;
    odd_read <= odd_staged;
    bist_expected_even <= even_read;
    bist_expected_odd <= odd_read;
  end

endmodule
