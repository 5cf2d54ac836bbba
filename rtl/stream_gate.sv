// Clock gate and reset sequencing for one stream unit or elastic read side.
module stream_gate (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic enable,       // mode and host enable allow the domain to run
  input  logic busy,         // domain still has work while held in reset
  output logic gated_clk,
  output logic domain_rst_n,
  output logic local_rst_n   // registered core reset, for state that must not follow the domain reset
);

  // LOCAL RESET
  // Every unit keeps its own copy of the core reset. Keep stops synthesis from merging the identical
  // copies into one flop, which would bring back the reset net across the die.
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  assign local_rst_n = reset_n_q;

  // SEQUENCING
  logic       reset_q;
  logic [1:0] open_q;        // gate-open cycles seen in reset
  logic       clean_q;       // a reset edge has reached the domain since it was disabled
  logic       gate_enable;

  // The domain flops reset synchronously, so the gate stays open until one reset edge has passed.
  assign gate_enable = !reset_n_q || enable || busy || !clean_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      reset_q <= 1'b1;
      open_q <= '0;
      clean_q <= 1'b0;
    end else if (!enable) begin
      reset_q <= 1'b1;
      open_q <= '0;
      clean_q <= reset_q;
    end else begin
      clean_q <= 1'b0;
      if (reset_q) begin
        open_q <= open_q + 2'd1;
      end
      if (reset_q && (open_q == 2'd3)) begin
        reset_q <= 1'b0;
      end
    end
  end

  // The domain reset comes straight from a flop, so it enters the domain a cycle after the core reset.
  assign domain_rst_n = !reset_q;

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
