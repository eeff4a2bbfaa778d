// Control and status registers in the core clock domain. An access from the
// APB crossing is performed in the cycle of acc_valid, and its read data and
// error flag are loaded into registers that hold until the next access. The
// five event counters saturate at 0xFFFF and are cleared through CNT_CLEAR.
// A memory self-test request holds both input ports for a cycle while it is
// decided on registered state, and an accepted one runs the top's sequencer
// and the chains' until every level reports done.
module smap_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [9:0]  acc_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] acc_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] acc_rdata,
  output logic        acc_err,

  output logic        ctrl_gf,
  output logic        ctrl_bw40,
  output logic        ctrl_sgi,
  output logic [1:0]  ctrl_nsts_m1,
  output logic [3:0]  ctrl_chain_off,
  output logic [27:0] ht_csd,
  output logic [15:0] leg_csd,
  output logic [9:0]  mat_size,

  input  logic        st_packet_open,
  input  logic        st_matrix_valid,
  input  logic        st_swap_pending,
  input  logic        st_active_copy,
  input  logic        st_set_open,

  input  logic        inc_drop,
  input  logic        inc_under,
  input  logic        inc_short,
  input  logic        inc_nomat,
  input  logic        inc_pkt,

  output logic        bist_hold,
  output logic        bist_accept,
  output logic        bist_start,
  output logic        bist_command,
  output logic        bist_busy,
  input  logic        bist_top_done,
  input  logic [3:0]  bist_top_fail,
  input  logic [3:0]  bist_chain_done,
  input  logic [15:0] bist_chain_fail
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_HT_CSD = 10'h002;
  localparam logic [9:0] ADDR_LEG_CSD = 10'h003;
  localparam logic [9:0] ADDR_MAT_SIZE = 10'h004;
  localparam logic [9:0] ADDR_STATUS = 10'h005;
  localparam logic [9:0] ADDR_DROP_CNT = 10'h006;
  localparam logic [9:0] ADDR_UNDER_CNT = 10'h007;
  localparam logic [9:0] ADDR_SHORT_CNT = 10'h008;
  localparam logic [9:0] ADDR_NOMAT_CNT = 10'h009;
  localparam logic [9:0] ADDR_PKT_CNT = 10'h00A;
  localparam logic [9:0] ADDR_CNT_CLEAR = 10'h00B;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h00C;
  localparam logic [9:0] ADDR_BIST_STATUS = 10'h00D;
  localparam logic [9:0] ADDR_BIST_FAIL = 10'h00E;

  localparam logic [31:0] ID_VALUE = 32'h534D_0003;

  localparam int COUNTERS = 5;

  logic [8:0]  ctrl;
  logic [31:0] read_value;
  logic        read_error;
  logic        write_ctrl;
  logic        write_ht_csd;
  logic        write_leg_csd;
  logic        write_mat_size;
  logic        write_error;
  logic        write_bist;
  logic [COUNTERS-1:0] count_clear;
  logic [COUNTERS-1:0] count_up;
  logic [COUNTERS-1:0] count_load;
  logic [COUNTERS-1:0] count_clk;
  logic        ht_csd_clk;
  logic        leg_csd_clk;
  logic        mat_size_clk;
  logic        access_clk;

  // memory self-test
  logic        bist_request;
  logic        bist_refuse;
  logic        bist_finish;
  logic        bist_done;
  logic        bist_refused;
  logic        bist_pass;
  logic [19:0] bist_fail;
  logic        bist_fail_clk;
  // one flat vector, so that every counter bit keeps one name in the netlist
  logic [16*COUNTERS-1:0] count;

  // write decode
  always_comb begin
    write_ctrl = 1'b0;
    write_ht_csd = 1'b0;
    write_leg_csd = 1'b0;
    write_mat_size = 1'b0;
    write_error = 1'b0;
    write_bist = 1'b0;
    count_clear = '0;
    case (acc_addr)
      ADDR_CTRL: write_ctrl = acc_valid && acc_write;
      ADDR_HT_CSD: write_ht_csd = acc_valid && acc_write;
      ADDR_LEG_CSD: write_leg_csd = acc_valid && acc_write;
      ADDR_MAT_SIZE: write_mat_size = acc_valid && acc_write;
      ADDR_CNT_CLEAR: begin
        if (acc_valid && acc_write) begin
          count_clear = acc_wdata[COUNTERS-1:0];
        end
      end
      ADDR_BIST_CTRL: write_bist = acc_valid && acc_write && acc_wdata[0];
      default: write_error = 1'b1;
    endcase
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 9'd0;
    end else if (write_ctrl) begin
      ctrl <= {acc_wdata[11:8], acc_wdata[5:4], acc_wdata[2:0]};
    end
  end

  // A reset that is low from power-up shows no falling edge in simulation, so
  // the gates of registers with a reset stay open while it is low.
  smap_clock_gate u_gate_ht_csd (
    .clk         (clk),
    .enable      (write_ht_csd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ht_csd_clk)
  );

  always_ff @(posedge ht_csd_clk or negedge rst_n) begin
    if (!rst_n) begin
      ht_csd <= {7'd24, 7'd8, 7'd16, 7'd0};
    end else begin
      ht_csd <= {acc_wdata[30:24], acc_wdata[22:16], acc_wdata[14:8], acc_wdata[6:0]};
    end
  end

  smap_clock_gate u_gate_leg_csd (
    .clk         (clk),
    .enable      (write_leg_csd || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (leg_csd_clk)
  );

  always_ff @(posedge leg_csd_clk or negedge rst_n) begin
    if (!rst_n) begin
      leg_csd <= 16'h3210;
    end else begin
      leg_csd <= acc_wdata[15:0];
    end
  end

  smap_clock_gate u_gate_mat_size (
    .clk         (clk),
    .enable      (write_mat_size || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (mat_size_clk)
  );

  always_ff @(posedge mat_size_clk or negedge rst_n) begin
    if (!rst_n) begin
      mat_size <= 10'd912;
    end else begin
      mat_size <= acc_wdata[9:0];
    end
  end

  assign ctrl_gf = ctrl[0];
  assign ctrl_bw40 = ctrl[1];
  assign ctrl_sgi = ctrl[2];
  assign ctrl_nsts_m1 = ctrl[4:3];
  assign ctrl_chain_off = ctrl[8:5];

  // event counters, saturating
  assign count_up = {inc_pkt, inc_nomat, inc_short, inc_under, inc_drop};

  for (genvar n = 0; n < COUNTERS; n++) begin : g_count
    assign count_load[n] = count_clear[n] || (count_up[n] && count[16*n +: 16] != 16'hFFFF);

    smap_clock_gate u_gate_count (
      .clk         (clk),
      .enable      (count_load[n] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk[n])
    );

    always_ff @(posedge count_clk[n] or negedge rst_n) begin
      if (!rst_n) begin
        count[16*n +: 16] <= 16'd0;
      end else if (count_clear[n]) begin
        count[16*n +: 16] <= 16'd0;
      end else begin
        count[16*n +: 16] <= count[16*n +: 16] + 16'd1;
      end
    end
  end

  // Memory self-test. A start written in cycle c holds both ports in c + 1,
  // when it is decided on registered state alone, so that no input port path
  // reaches the decision. A start written while the test runs is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= write_bist && !bist_busy && !bist_request;
    end
  end

  assign bist_accept = bist_request && !st_packet_open && !st_set_open && !st_swap_pending;
  assign bist_refuse = bist_request && !bist_accept;
  assign bist_hold = write_bist || bist_accept || bist_busy;

  // The top's sequencer still shows the previous run's done in the cycle of
  // its start, and the chains until their start arrives, so neither is read
  // in the start cycle.
  assign bist_finish = bist_busy && !bist_start && bist_top_done && (&bist_chain_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
      bist_command <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      bist_start <= bist_accept;
      bist_command <= bist_start;
      if (bist_accept) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_refused <= 1'b0;
      end else if (bist_finish) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
      if (bist_refuse) begin
        bist_refused <= 1'b1;
      end
    end
  end

  // failed macros, loaded when the test ends
  smap_clock_gate u_gate_bist_fail (
    .clk         (clk),
    .enable      (bist_accept || bist_finish || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bist_fail_clk)
  );

  always_ff @(posedge bist_fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 20'd0;
    end else if (bist_accept) begin
      bist_fail <= 20'd0;
    end else begin
      bist_fail <= {bist_chain_fail, bist_top_fail};
    end
  end

  assign bist_pass = bist_done && (bist_fail == 20'd0);

  // read mux
  always_comb begin
    read_value = 32'd0;
    read_error = 1'b0;
    case (acc_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {20'd0, ctrl[8:5], 2'd0, ctrl[4:3], 1'b0, ctrl[2:0]};
      ADDR_HT_CSD: read_value = {1'b0, ht_csd[27:21], 1'b0, ht_csd[20:14], 1'b0, ht_csd[13:7], 1'b0, ht_csd[6:0]};
      ADDR_LEG_CSD: read_value = {16'd0, leg_csd};
      ADDR_MAT_SIZE: read_value = {22'd0, mat_size};
      ADDR_STATUS: read_value = {28'd0, st_active_copy, st_swap_pending, st_matrix_valid, st_packet_open};
      ADDR_DROP_CNT: read_value = {16'd0, count[0 +: 16]};
      ADDR_UNDER_CNT: read_value = {16'd0, count[16 +: 16]};
      ADDR_SHORT_CNT: read_value = {16'd0, count[32 +: 16]};
      ADDR_NOMAT_CNT: read_value = {16'd0, count[48 +: 16]};
      ADDR_PKT_CNT: read_value = {16'd0, count[64 +: 16]};
      ADDR_CNT_CLEAR: read_value = 32'd0;
      ADDR_BIST_CTRL: read_value = 32'd0;
      ADDR_BIST_STATUS: read_value = {28'd0, bist_refused, bist_pass, bist_done, bist_busy};
      ADDR_BIST_FAIL: read_value = {12'd0, bist_fail};
      default: read_error = 1'b1;
    endcase
  end

  // Not reset and loaded only by an access, because the APB crossing samples
  // them on pclk once its acknowledge has passed the synchronizer.
  smap_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_rdata <= acc_write ? 32'd0 : read_value;
    acc_err <= acc_write ? write_error : read_error;
  end

endmodule
