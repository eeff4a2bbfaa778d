`timescale 1ns/1ps

// Reset check of smap in four states: no control output unknown after both resets
module xcheck_tb;

  localparam real CLK_PERIOD = 6.25;
  localparam real PCLK_PERIOD = 20.0;
  localparam real PCLK_OFFSET = 3.1;
  localparam int RESET_CYCLES = 4;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         pt_ready;
  logic         mat_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         smp0_valid, smp1_valid, smp2_valid, smp3_valid;
  logic [23:0]  smp0_data, smp1_data, smp2_data, smp3_data;
  logic [103:0] rxf_out;
  logic [4:0]   scan_out;

  smap dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pt_valid    (1'b0),
    .pt_ready    (pt_ready),
    .pt_data     (32'd0),
    .mat_valid   (1'b0),
    .mat_ready   (mat_ready),
    .mat_data    (64'd0),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .smp0_valid  (smp0_valid),
    .smp1_valid  (smp1_valid),
    .smp2_valid  (smp2_valid),
    .smp3_valid  (smp3_valid),
    .smp0_data   (smp0_data),
    .smp1_data   (smp1_data),
    .smp2_data   (smp2_data),
    .smp3_data   (smp3_data),
    .rxf_in      (104'd0),
    .rxf_out     (rxf_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (5'd0),
    .scan_out    (scan_out)
  );

  // free-running clocks, pclk out of phase with clk
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // samples of every control output
  string names [13] = '{"pt_ready", "mat_ready", "apb_pready", "apb_pslverr", "apb_prdata",
                        "smp0_valid", "smp1_valid", "smp2_valid", "smp3_valid",
                        "smp0_data", "smp1_data", "smp2_data", "smp3_data"};
  int unknown [13];
  realtime first_unknown [13];
  int samples = 0;
  bit checking = 1'b0;

  function automatic logic [31:0] output_value(int index);
    case (index)
      0: return 32'(pt_ready);
      1: return 32'(mat_ready);
      2: return 32'(apb_pready);
      3: return 32'(apb_pslverr);
      4: return apb_prdata;
      5: return 32'(smp0_valid);
      6: return 32'(smp1_valid);
      7: return 32'(smp2_valid);
      8: return 32'(smp3_valid);
      9: return 32'(smp0_data);
      10: return 32'(smp1_data);
      11: return 32'(smp2_data);
      default: return 32'(smp3_data);
    endcase
  endfunction

  task automatic sample();
    samples++;
    for (int index = 0; index < 13; index++) begin
      if ($isunknown(output_value(index))) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end
  endtask

  always @(posedge clk) if (checking) sample();
  always @(posedge pclk) if (checking) sample();

  // The self-test's controls inside the design are sampled by the checkers
  // bound below, which report here. Each one counts itself in at time 0, so
  // a bind that found no instance shows up as a short count.
  localparam int BIST_PORTS = 8 + 4 * 6;
  localparam int BIST_PARTITIONS = 4;
  int bist_ports = 0;
  int bist_partitions = 0;
  int bist_unknown = 0;
  int bist_samples = 0;
  string bist_first = "";
  realtime bist_first_time;

  function automatic void bist_report(string name, bit unknown_now);
    bist_samples++;
    if (unknown_now) begin
      if (bist_unknown == 0) begin
        bist_first = name;
        bist_first_time = $realtime;
      end
      bist_unknown++;
    end
  endfunction

  // Both resets are low from power-up for exactly their minimum count of
  // rising edges.
  int cycles;
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000;
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge pclk);
        #1 presetn = 1'b1;
      end
    join
    checking = 1'b1;
    repeat (cycles) @(posedge clk);
    checking = 1'b0;

    for (int index = 0; index < 13; index++) begin
      if (unknown[index] == 0)
        $display("%s  known in all %0d samples", names[index], samples);
      else
        $display("%s  unknown in %0d of %0d samples, first at %0.2f ns", names[index], unknown[index], samples,
                 first_unknown[index]);
    end
    if (bist_unknown == 0)
      $display("bist_controls  known in all %0d samples (%0d macro ports, %0d partitions)", bist_samples,
               bist_ports, bist_partitions);
    else
      $display("bist_controls  unknown in %0d of %0d samples, first at %0.2f ns in %s", bist_unknown, bist_samples,
               bist_first_time, bist_first);
    if (bist_ports != BIST_PORTS || bist_partitions != BIST_PARTITIONS)
      $display("bist_controls  checked on %0d macro ports and %0d partitions, expected %0d and %0d", bist_ports,
               bist_partitions, BIST_PORTS, BIST_PARTITIONS);
    // A core still held in reset would pass the count above.
    if (pt_ready !== 1'b1 || mat_ready !== 1'b1)
      $display("pt_ready %b and mat_ready %b at the end, both must be 1", pt_ready, mat_ready);
    if (unknown.sum() != 0 || bist_unknown != 0 || bist_ports != BIST_PORTS || bist_partitions != BIST_PARTITIONS ||
        pt_ready !== 1'b1 || mat_ready !== 1'b1) begin
      $error("control outputs unknown or ports not ready after reset");
      $display("FAIL");
    end else begin
      $display("PASS  %0d clk cycles after both resets", cycles);
    end
    $finish;
  end

endmodule

// BIST_EN and BIST_MEN of one macro port, sampled on its own clock
module xcheck_bist_port (
  input clk,
  input bist_en,
  input bist_men
);

  initial xcheck_tb.bist_ports++;

  always @(posedge clk)
    if (xcheck_tb.checking) xcheck_tb.bist_report($sformatf("%m"), $isunknown({bist_en, bist_men}));

endmodule

// bist_done and bist_fail of one partition
module xcheck_bist_partition (
  input       clk,
  input       bist_done,
  input [3:0] bist_fail
);

  initial xcheck_tb.bist_partitions++;

  always @(posedge clk)
    if (xcheck_tb.checking) xcheck_tb.bist_report($sformatf("%m"), $isunknown({bist_done, bist_fail}));

endmodule

// Bound by module, so that the same checkers find the macros in the RTL and
// in the flattened top netlist, whose partitions stay RTL.
bind RM_IHPSG13_2P_256x32_c2_bm_bist xcheck_bist_port u_xcheck_a (.clk(A_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist xcheck_bist_port u_xcheck_b (.clk(B_CLK), .bist_en(B_BIST_EN), .bist_men(B_BIST_MEN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist xcheck_bist_port u_xcheck_a (.clk(A_CLK), .bist_en(A_BIST_EN), .bist_men(A_BIST_MEN));
bind smap_chain xcheck_bist_partition u_xcheck (.clk(clk), .bist_done(bist_done), .bist_fail(bist_fail));
