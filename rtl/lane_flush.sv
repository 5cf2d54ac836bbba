// Request and acknowledge flush handshake for one side of a lane FIFO.
module lane_flush (
  input  logic clk,
  input  logic own_reset,          // this side's reset, active high
  input  logic other_request,      // synchronized from the other side
  input  logic other_acknowledge,  // synchronized from the other side
  output logic request,
  output logic acknowledge,
  output logic clear,              // hold this side's pointer at its first code
  output logic active,             // pointers may move and be compared
  output logic busy                // handshake still needs clock edges
);

  logic       cleared_q;
  logic [1:0] settle_q;
  logic       quiet;

  // OWN REQUEST
  // The request holds until the pointer has been cleared under the other side's acknowledge and the reset has ended.
  always_ff @(posedge clk) begin
    request <= own_reset | (request & ~cleared_q);
  end

  always_ff @(posedge clk) begin
    if (cleared_q) begin
      cleared_q <= request & own_reset;
    end else begin
      cleared_q <= request & other_acknowledge;
    end
  end

  // ANSWER TO THE OTHER SIDE
  always_ff @(posedge clk) begin
    acknowledge <= other_request;
  end

  assign clear = other_request | (request & other_acknowledge);

  // SETTLE
  // The other side's pointer may have jumped by several codes during the flush, so its synchronized copy is used
  // only after the handshake has been quiet for two further cycles.
  assign quiet = ~request & ~acknowledge & ~other_request & ~other_acknowledge;

  always_ff @(posedge clk) begin
    if (own_reset) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], quiet};
    end
  end

  assign active = quiet & settle_q[1] & ~own_reset;

  assign busy = other_request | acknowledge | (request & ~cleared_q) | (own_reset & ~request);

endmodule
