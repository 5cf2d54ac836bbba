// Multi-flop synchronizer for one bit arriving from another clock domain.
module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stages_q;

  always_ff @(posedge clk) begin
    stages_q <= {stages_q[STAGES-2:0], d};
  end

  assign q = stages_q[STAGES-1];

endmodule
