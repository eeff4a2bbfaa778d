// Clock gate behaviour at the pins of every smap_clock_gate

// Plan, "Clock gating". The latch takes the enable while the clock is low, so
// the gated clock pulses on exactly the rising clock edges whose enable or
// test enable was high, and at no other time.
module smap_clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  logic armed = 1'b0;
  logic open_edge = 1'b0;
  logic pulsed = 1'b0;

  always @(posedge gated_clk) begin
    assert (clk) else $error("%m: gated clock rose while the clock was low");
    pulsed = 1'b1;
  end

  always @(posedge clk) open_edge = enable || test_enable;

  // from the second cycle on, once the latch has seen a whole low phase
  always @(negedge clk) begin
    if (armed && open_edge)
      assert (pulsed) else $error("%m: gated clock stayed low at a clock edge whose enable was high");
    if (armed && !open_edge)
      assert (!pulsed) else $error("%m: gated clock pulsed at a clock edge whose enable was low");
    pulsed = 1'b0;
    armed = 1'b1;
  end

endmodule

bind smap_clock_gate smap_clock_gate_check u_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
