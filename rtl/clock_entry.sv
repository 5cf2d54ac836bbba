// Clock entry: ctl_clk divider and mux, top reset synchronizers and the ctl_clk domain reset.
module clock_entry (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic ctl_clk,
  output logic ctl_phase,
  output logic ctl_rst_n
);

  localparam int RELEASE_CYCLES = 8;

  // RESET SYNCHRONIZERS
  logic core_reset_n;
  logic axi_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_axi_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (axi_aresetn),
    .test_mode (test_mode),
    .rst_n_out (axi_reset_n)
  );

  // DIVIDER
  // The divider stops, low, only while both domains are in reset. A held
  // divider always ends on a normal falling edge, so ctl_clk never glitches.
  logic divider_hold;
  logic divider_next;
  logic ctl_divider;

  assign divider_hold = ~core_reset_n & ~axi_reset_n;
  assign divider_next = ~divider_hold & ~ctl_divider;

  always_ff @(posedge core_clk) begin
    ctl_divider <= divider_next;
  end

  clock_mux u_ctl_mux (
    .clk0    (ctl_divider),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (ctl_clk)
  );

  // CTL PHASE
  // A copy of the divider flop drives the port, so that the clock net stays a clock net.
  always_ff @(posedge core_clk) begin
    ctl_phase <= divider_next & ~test_mode;
  end

  // CTL DOMAIN RESET
  // Held for 8 core cycles after the synchronized axi_aresetn rises. The
  // divider is running whenever axi_reset_n is high, so ctl_clk flops see
  // ctl_rst_n low on at least 4 rising edges, whatever the release order.
  logic [2:0] release_count;

  always_ff @(posedge core_clk) begin
    if (!axi_reset_n) begin
      release_count <= '0;
    end else if (release_count != 3'(RELEASE_CYCLES - 1)) begin
      release_count <= release_count + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    ctl_rst_n <= axi_reset_n & (release_count == 3'(RELEASE_CYCLES - 1));
  end

endmodule
