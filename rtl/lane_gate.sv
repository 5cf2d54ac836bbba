// Clock gate and reset hold of one PCS lane's receive logic.
module lane_gate (
  input  logic rx_clk,
  input  logic rx_rst_n,      // partition reset, synchronized
  input  logic lane_enable,   // core_clk level
  input  logic flush,         // write side of the lane FIFO busy in a flush
  input  logic test_enable,
  output logic gated_clk,
  output logic lane_rst_n
);

  // ENABLE
  logic enable_seen;

  sync_cell u_enable_sync (
    .clk (rx_clk),
    .d   (lane_enable),
    .q   (enable_seen)
  );

  // RESET HOLD
  // Gated flops reset synchronously, so a lane leaves reset only after its gate has been open for four cycles.
  logic [2:0] open_count;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n || !enable_seen) begin
      open_count <= '0;
    end else if (open_count != 3'd4) begin
      open_count <= open_count + 1'b1;
    end
  end

  always_ff @(posedge rx_clk) begin
    lane_rst_n <= rx_rst_n & enable_seen & (open_count == 3'd4);
  end

  // GATE
  logic gate_enable;

  assign gate_enable = enable_seen | ~rx_rst_n | flush;

  clock_gate u_gate (
    .clk         (rx_clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
