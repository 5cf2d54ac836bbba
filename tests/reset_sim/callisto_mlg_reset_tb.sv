`timescale 1ns / 1ps

module callisto_mlg_reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RX_PERIOD = 3.1027;
  localparam int  RESET_CYCLES = 40;   // core cycles with every reset pin low, 12 rx_clk cycles
  localparam int  SETTLE_CYCLES = 24;  // host_ready rises 16 to 20 cycles after release
  localparam int  JUDGE_CYCLES = 400;

  // PINS
  reg          core_clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          axi_aresetn = 1'b0;
  reg  [11:0]  axi_awaddr = 12'h0;
  reg          axi_awvalid = 1'b0;
  wire         axi_awready;
  reg  [31:0]  axi_wdata = 32'h0;
  reg  [3:0]   axi_wstrb = 4'h0;
  reg          axi_wvalid = 1'b0;
  wire         axi_wready;
  wire [1:0]   axi_bresp;
  wire         axi_bvalid;
  reg          axi_bready = 1'b1;
  reg  [11:0]  axi_araddr = 12'h0;
  reg          axi_arvalid = 1'b0;
  wire         axi_arready;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire         axi_rvalid;
  reg          axi_rready = 1'b1;
  wire         ctl_phase;
  reg  [3:0]   rx_clk = 4'h0;
  reg  [3:0]   rx_rst_n = 4'h0;
  reg  [79:0]  rx_data [0:3];
  wire [65:0]  host_data [0:9];
  wire [9:0]   host_valid;
  reg  [9:0]   host_credit = 10'h0;
  wire         host_ready;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [10:0]  scan_in = 11'h0;
  wire [10:0]  scan_out;

  callisto_mlg dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .axi_aresetn  (axi_aresetn),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .ctl_phase    (ctl_phase),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data0     (rx_data[0]),
    .rx_data1     (rx_data[1]),
    .rx_data2     (rx_data[2]),
    .rx_data3     (rx_data[3]),
    .host_data0   (host_data[0]),
    .host_data1   (host_data[1]),
    .host_data2   (host_data[2]),
    .host_data3   (host_data[3]),
    .host_data4   (host_data[4]),
    .host_data5   (host_data[5]),
    .host_data6   (host_data[6]),
    .host_data7   (host_data[7]),
    .host_data8   (host_data[8]),
    .host_data9   (host_data[9]),
    .host_valid0  (host_valid[0]),
    .host_valid1  (host_valid[1]),
    .host_valid2  (host_valid[2]),
    .host_valid3  (host_valid[3]),
    .host_valid4  (host_valid[4]),
    .host_valid5  (host_valid[5]),
    .host_valid6  (host_valid[6]),
    .host_valid7  (host_valid[7]),
    .host_valid8  (host_valid[8]),
    .host_valid9  (host_valid[9]),
    .host_credit0 (host_credit[0]),
    .host_credit1 (host_credit[1]),
    .host_credit2 (host_credit[2]),
    .host_credit3 (host_credit[3]),
    .host_credit4 (host_credit[4]),
    .host_credit5 (host_credit[5]),
    .host_credit6 (host_credit[6]),
    .host_credit7 (host_credit[7]),
    .host_credit8 (host_credit[8]),
    .host_credit9 (host_credit[9]),
    .host_ready   (host_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The rx clocks start at different phases and never line up with core_clk.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_rx
      initial begin
        rx_data[p] = {5{16'h5a3c}} ^ {80{p[0]}};
        #(0.37 + 0.71 * p);
        forever #(RX_PERIOD / 2.0) rx_clk[p] = ~rx_clk[p];
      end
    end
  endgenerate

  // CONTROL OUTPUTS
  // Judged every core cycle. Data buses (axi_rdata, host_data) and scan_out
  // are not control and are only reported.
  localparam int OUTPUTS = 20;

  reg [8*16-1:0] output_name [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] unknown_now;
  reg [OUTPUTS-1:0] unknown_seen;
  reg [OUTPUTS-1:0] unknown_in_reset;
  real first_unknown [0:OUTPUTS-1];

  initial begin
    output_name[0] = "ctl_phase";
    output_name[1] = "host_ready";
    output_name[2] = "axi_awready";
    output_name[3] = "axi_wready";
    output_name[4] = "axi_bvalid";
    output_name[5] = "axi_bresp";
    output_name[6] = "axi_arready";
    output_name[7] = "axi_rvalid";
    output_name[8] = "axi_rresp";
    output_name[9] = "host_valid0";
    output_name[10] = "host_valid1";
    output_name[11] = "host_valid2";
    output_name[12] = "host_valid3";
    output_name[13] = "host_valid4";
    output_name[14] = "host_valid5";
    output_name[15] = "host_valid6";
    output_name[16] = "host_valid7";
    output_name[17] = "host_valid8";
    output_name[18] = "host_valid9";
    output_name[19] = "scan_out";
  end

  // scan_out sits at the last position, so that it can be left out of the verdict.
  localparam [OUTPUTS-1:0] JUDGED = {1'b0, {(OUTPUTS - 1){1'b1}}};

  always @* begin
    unknown_now[0] = ^ctl_phase === 1'bx;
    unknown_now[1] = ^host_ready === 1'bx;
    unknown_now[2] = ^axi_awready === 1'bx;
    unknown_now[3] = ^axi_wready === 1'bx;
    unknown_now[4] = ^axi_bvalid === 1'bx;
    unknown_now[5] = ^axi_bresp === 1'bx;
    unknown_now[6] = ^axi_arready === 1'bx;
    unknown_now[7] = ^axi_rvalid === 1'bx;
    unknown_now[8] = ^axi_rresp === 1'bx;
    unknown_now[9] = ^host_valid[0] === 1'bx;
    unknown_now[10] = ^host_valid[1] === 1'bx;
    unknown_now[11] = ^host_valid[2] === 1'bx;
    unknown_now[12] = ^host_valid[3] === 1'bx;
    unknown_now[13] = ^host_valid[4] === 1'bx;
    unknown_now[14] = ^host_valid[5] === 1'bx;
    unknown_now[15] = ^host_valid[6] === 1'bx;
    unknown_now[16] = ^host_valid[7] === 1'bx;
    unknown_now[17] = ^host_valid[8] === 1'bx;
    unknown_now[18] = ^host_valid[9] === 1'bx;
    unknown_now[19] = ^scan_out === 1'bx;
  end

  // LANES OFF
  // +lanes_off writes LANE_ENABLE to 0 in the first ctl_clk cycles of the
  // judged window, so that every lane is held in reset with its clock gated.
  // AXI inputs change at a falling core_clk edge with ctl_phase high and are
  // taken at the next rising edge of ctl_clk.
  reg lanes_off;
  reg lanes_written;
  reg judging = 1'b0;

  task automatic ctl_edge;
    begin
      @(negedge core_clk);
      while (ctl_phase !== 1'b1) @(negedge core_clk);
    end
  endtask

  initial begin
    lanes_off = $test$plusargs("lanes_off");
    lanes_written = 1'b0;
    wait (judging === 1'b1);
    if (lanes_off) begin
      ctl_edge;
      axi_awaddr = 12'h008;
      axi_wdata = 32'h0;
      axi_wstrb = 4'hf;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      ctl_edge;
      while (axi_awready !== 1'b1 || axi_wready !== 1'b1) ctl_edge;
      ctl_edge;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      while (axi_bvalid !== 1'b1) ctl_edge;
      lanes_written = axi_bresp === 2'b00;
      $display("reset sim: LANE_ENABLE written 0 at %0.1f ns, bresp %b", $realtime, axi_bresp);
    end
  end

  // RESET SEQUENCE
  // +skip_reset=PIN leaves one reset pin high from power-up, which must fail.
  reg [8*16-1:0] skip_reset;
  integer cycle;
  integer index;
  integer failures;
  reg data_unknown;

  initial begin
    skip_reset = "";
    if ($value$plusargs("skip_reset=%s", skip_reset)) begin
      $display("reset sim: %0s held high from power-up", skip_reset);
    end
    unknown_seen = {OUTPUTS{1'b0}};
    unknown_in_reset = {OUTPUTS{1'b0}};
    data_unknown = 1'b0;
    core_rst_n = (skip_reset == "core_rst_n");
    axi_aresetn = (skip_reset == "axi_aresetn");
    rx_rst_n = (skip_reset == "rx_rst_n") ? 4'hf : 4'h0;

    // Both resets low. ctl_clk is stopped in this phase, so only the core
    // side is expected to settle.
    for (cycle = 0; cycle < RESET_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle >= 4) unknown_in_reset = unknown_in_reset | unknown_now;
    end

    // Released together.
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    rx_rst_n = 4'hf;
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    judging = 1'b1;
    for (cycle = 0; cycle < JUDGE_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown_now[index] && !unknown_seen[index]) first_unknown[index] = $realtime;
      end
      unknown_seen = unknown_seen | unknown_now;
      if (^axi_rdata === 1'bx) data_unknown = 1'b1;
      for (index = 0; index < 10; index = index + 1) begin
        if (^host_data[index] === 1'bx) data_unknown = 1'b1;
      end
    end

    // VERDICT
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (unknown_in_reset[index]) $display("note: %0s unknown while both resets are low", output_name[index]);
    end
    if (data_unknown) $display("note: axi_rdata or host_data unknown after reset (data, not judged)");
    if (unknown_seen[OUTPUTS - 1]) $display("note: scan_out unknown after reset (unstitched chains, not judged)");
    failures = 0;
    if (lanes_off && !lanes_written) begin
      failures = failures + 1;
      $display("LANE_ENABLE was never written");
    end
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (JUDGED[index] && unknown_seen[index]) begin
        failures = failures + 1;
        $display("unknown after reset: %0s, first at %0.1f ns", output_name[index], first_unknown[index]);
      end
    end
    $display("judged %0d control outputs from %0d to %0d core cycles after release", OUTPUTS - 1, SETTLE_CYCLES,
             SETTLE_CYCLES + JUDGE_CYCLES);
    if (failures == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
