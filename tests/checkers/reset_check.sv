// Reset of each chain partition, compared with the top's rst_n pin

// Plan, "Clocks and resets", and interface, "Resets". rst_n reaches every
// chain through the top's synchronizer and a branch register, asserted at once
// and released on the third or fourth clk edge after the pin rises. In test
// mode a multiplexer at each reset root selects the pin itself.
module smap_chain_reset_check (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic pin_n
);

  int edges = 0;

  always @(posedge clk or negedge clk) begin
    if (test_mode)
      assert (rst_n == pin_n)
        else $error("%m: chain reset %b differs from the rst_n pin %b in test mode", rst_n, pin_n);
  end

  // rising clk edges since the pin rose, not counted across test mode
  always @(posedge clk) begin
    if (test_mode) edges = 8;
    else if (!pin_n) edges = 0;
    else if (edges < 8) edges++;

    if (!test_mode && !pin_n)
      assert (!rst_n) else $error("%m: chain out of reset while the rst_n pin is low");
    if (edges >= 1 && edges <= 3)
      assert (!rst_n) else $error("%m: chain left reset before the third clk edge after the pin rose");
    if (edges >= 5 && edges < 8)
      assert (rst_n) else $error("%m: chain still in reset after the fourth clk edge after the pin rose");
  end

endmodule

bind smap_chain smap_chain_reset_check u_reset_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .test_mode (test_mode),
  .pin_n     (smap.rst_n)
);
