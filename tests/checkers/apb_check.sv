// APB crossing, at its handshake registers and at the top's ports

// Interface, "Registers", and plan, "Clocks and resets" and "Clock gating".
// Every access crosses over a four-phase handshake, and each side takes the
// other's request or acknowledge through a two-register synchronizer. A side
// may therefore change its own signal only as the other's signal stood two
// edges of its own clock before. Resets are left out, since they clear one
// side at once.
module smap_apb_handshake_check (
  input logic pclk,
  input logic apb_rst_n,
  input logic clk,
  input logic core_rst_n,
  input logic request,
  input logic acknowledge
);

  // Samples at the last three edges, newest in bit 0. A change of the own
  // signal at the last edge answers the other's sample in bit 2.
  logic       request_before = 1'b0;
  logic [2:0] acknowledge_samples = 3'b000;
  logic       acknowledge_before = 1'b0;
  logic [2:0] request_samples = 3'b000;

  // pclk side
  always @(posedge pclk) begin
    if (apb_rst_n) begin
      if (request && !request_before)
        assert (!acknowledge_samples[2])
          else $error("%m: request rose before the fall of acknowledge had passed its synchronizer");
      if (!request && request_before)
        assert (acknowledge_samples[2])
          else $error("%m: request fell before acknowledge had passed its synchronizer");
    end
    request_before = request;
    acknowledge_samples = {acknowledge_samples[1:0], acknowledge};
  end

  // clk side
  always @(posedge clk) begin
    if (core_rst_n) begin
      if (acknowledge && !acknowledge_before)
        assert (request_samples[2])
          else $error("%m: acknowledge rose before request had passed its synchronizer");
      if (!acknowledge && acknowledge_before)
        assert (!request_samples[2])
          else $error("%m: acknowledge fell before the fall of request had passed its synchronizer");
    end
    acknowledge_before = acknowledge;
    request_samples = {request_samples[1:0], request};
  end

endmodule

bind smap_apb smap_apb_handshake_check u_handshake_check (
  .pclk        (pclk),
  .apb_rst_n   (apb_rst_n),
  .clk         (clk),
  .core_rst_n  (core_rst_n),
  .request     (request),
  .acknowledge (acknowledge)
);

// Interface, "APB transfers", and plan, "Clocks and resets". presetn leaves
// the APB side through its own two-register synchronizer, on the second pclk
// edge, and an access then takes at least five pclk cycles from its setup
// phase. No access is therefore answered before the seventh rising pclk edge
// after presetn rises.
module smap_apb_reset_check (
  input logic pclk,
  input logic presetn,
  input logic apb_pready
);

  int edges = 0;

  always @(posedge pclk) begin
    if (!presetn) edges = 0;
    else if (edges < 7) edges++;
    if (edges >= 1 && edges <= 6)
      assert (!apb_pready) else $error("%m: apb_pready high at rising pclk edge %0d after presetn rose", edges);
  end

endmodule

bind smap smap_apb_reset_check u_apb_reset_check (
  .pclk       (pclk),
  .presetn    (presetn),
  .apb_pready (apb_pready)
);
