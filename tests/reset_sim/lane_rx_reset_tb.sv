`timescale 1ns / 1ps

module lane_rx_reset_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real RX_PERIOD = 3.1027;
  localparam int  RESET_CYCLES = 40;
  localparam int  SETTLE_CYCLES = 24;
  localparam int  JUDGE_CYCLES = 400;

  // PINS
  // Configuration inputs sit at the reset values of LANE_ENABLE and MARKER_SPACING.
  reg           rx_clk = 1'b0;
  reg           rx_rst_n = 1'b0;
  reg  [79:0]   rx_data = {5{16'h5a3c}};
  reg           core_clk = 1'b0;
  reg           core_rst_n = 1'b0;
  wire [4:0]    lane_valid;
  wire [329:0]  lane_block;
  wire [4:0]    lane_marker;
  reg  [4:0]    lane_credit = 5'h0;
  reg  [4:0]    cfg_lane_enable = 5'h1f;
  reg  [8:0]    cfg_spacing = 9'd256;
  wire [4:0]    sts_block_lock;
  wire [4:0]    sts_marker_lock;
  wire [4:0]    sts_bip_error;
  reg           test_mode = 1'b0;
  reg           scan_en = 1'b0;
  reg  [1:0]    scan_in = 2'b00;
  wire [1:0]    scan_out;

  lane_rx dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_data         (rx_data),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_valid      (lane_valid),
    .lane_block      (lane_block),
    .lane_marker     (lane_marker),
    .lane_credit     (lane_credit),
    .cfg_lane_enable (cfg_lane_enable),
    .cfg_spacing     (cfg_spacing),
    .sts_block_lock  (sts_block_lock),
    .sts_marker_lock (sts_marker_lock),
    .sts_bip_error   (sts_bip_error),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
  end

  // CONTROL OUTPUTS
  // lane_block and lane_marker are qualified by lane_valid, and scan_out is
  // a test output, so they are only reported.
  localparam int OUTPUTS = 21;

  reg [8*20-1:0] output_name [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] unknown_now;
  reg [OUTPUTS-1:0] unknown_seen;
  real first_unknown [0:OUTPUTS-1];
  integer lane;

  initial begin
    for (lane = 0; lane < 5; lane = lane + 1) begin
      output_name[lane] = {"lane_valid[", "0" + lane[7:0], "]"};
      output_name[5 + lane] = {"sts_block_lock[", "0" + lane[7:0], "]"};
      output_name[10 + lane] = {"sts_marker_lock[", "0" + lane[7:0], "]"};
      output_name[15 + lane] = {"sts_bip_error[", "0" + lane[7:0], "]"};
    end
    output_name[20] = "scan_out";
  end

  localparam [OUTPUTS-1:0] JUDGED = {1'b0, {(OUTPUTS - 1){1'b1}}};

  always @* begin
    for (lane = 0; lane < 5; lane = lane + 1) begin
      unknown_now[lane] = lane_valid[lane] === 1'bx || lane_valid[lane] === 1'bz;
      unknown_now[5 + lane] = sts_block_lock[lane] === 1'bx || sts_block_lock[lane] === 1'bz;
      unknown_now[10 + lane] = sts_marker_lock[lane] === 1'bx || sts_marker_lock[lane] === 1'bz;
      unknown_now[15 + lane] = sts_bip_error[lane] === 1'bx || sts_bip_error[lane] === 1'bz;
    end
    unknown_now[20] = ^scan_out === 1'bx;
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
    if ($value$plusargs("lane_enable=%h", cfg_lane_enable)) begin
      $display("reset sim: cfg_lane_enable %h from power-up", cfg_lane_enable);
    end
    if ($value$plusargs("skip_reset=%s", skip_reset)) begin
      $display("reset sim: %0s held high from power-up", skip_reset);
    end
    unknown_seen = {OUTPUTS{1'b0}};
    data_unknown = 1'b0;
    core_rst_n = (skip_reset == "core_rst_n");
    rx_rst_n = (skip_reset == "rx_rst_n");
    repeat (RESET_CYCLES) @(negedge core_clk);

    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    for (cycle = 0; cycle < JUDGE_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (unknown_now[index] && !unknown_seen[index]) first_unknown[index] = $realtime;
      end
      unknown_seen = unknown_seen | unknown_now;
      if (^lane_block === 1'bx || ^lane_marker === 1'bx) data_unknown = 1'b1;
    end

    // VERDICT
    if (data_unknown) $display("note: lane_block or lane_marker unknown after reset (data, not judged)");
    if (unknown_seen[OUTPUTS - 1]) $display("note: scan_out unknown after reset (unstitched chains, not judged)");
    failures = 0;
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
