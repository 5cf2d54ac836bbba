// Reset synchronizer for an active-low reset pin; test mode passes the pin through.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages_q;

  always_ff @(posedge clk) begin
    stages_q <= {stages_q[0], rst_n_in};
  end

  assign rst_n_out = test_mode ? rst_n_in : stages_q[1];

endmodule
