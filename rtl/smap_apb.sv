// APB slave that carries each access to the core clock domain over a
// four-phase handshake. The pclk side registers the address, write flag and
// write data, raises the request and holds apb_pready low until the
// synchronized acknowledge arrives. The core side performs the access in the
// first cycle of the synchronized request, and the register file holds the
// read data and error flag until its next access, so pclk can sample them.
module smap_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  // The byte offset and penable are not needed, because an access starts on psel.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [9:0]  acc_addr,
  output logic [31:0] acc_wdata,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err
);

  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_apb;
  logic start;
  logic finish;
  logic response_load;
  logic access_clk;
  logic response_clk;

  // pclk side
  // A new access starts only when both phases of the previous one are over.
  // The pready term keeps the finished transfer from starting again when a
  // core reset has already dropped the acknowledge.
  assign start = apb_psel && !request && !acknowledge_apb && !apb_pready;
  assign finish = request && acknowledge_apb;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  // Not reset. They change only while the handshake is idle, so an APB reset
  // cannot tear an access that the core is performing.
  smap_clock_gate u_gate_access (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_addr <= apb_paddr[11:2];
    acc_write <= apb_pwrite;
    acc_wdata <= apb_pwdata;
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= finish;
    end
  end

  // The response loads in the finishing cycle and clears in the next one, in
  // which pready is high. It is 0 at every other time and needs no load. A
  // reset that is low from power-up shows no falling edge in simulation, so the
  // gate also stays open while the reset is low.
  assign response_load = finish || apb_pready || !apb_rst_n;

  smap_clock_gate u_gate_response (
    .clk         (pclk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata <= finish ? acc_rdata : 32'd0;
      apb_pslverr <= finish && acc_err;
    end
  end

  // The acknowledge synchronizer is not reset, so that after an APB reset it
  // shows whether the core is still in the old handshake.
  smap_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // core side
  smap_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign acc_valid = request_core && !acknowledge;

endmodule
