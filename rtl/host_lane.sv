// Host lane output register and credit counter.
module host_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_ready,     // credits are ignored while low
  input  logic        host_credit,
  input  logic        send_valid,
  input  logic [65:0] send_block,
  output logic [7:0]  credit_count,
  output logic        host_valid,
  output logic [65:0] host_data
);

  // LOCAL RESET
  // Keep stops synthesis from merging the ten identical copies.
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // The credit port is registered first because it arrives late in the cycle.
  logic credit_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= host_credit && host_ready;
    end
  end

  // CREDIT COUNT
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      credit_count <= '0;
    end else if (credit_q && !send_valid && (credit_count != 8'hFF)) begin
      credit_count <= credit_count + 8'd1;
    end else if (!credit_q && send_valid) begin
      credit_count <= credit_count - 8'd1;
    end
  end

  // OUTPUT REGISTER
  // host_valid drops on the synchronized reset itself, in the same cycle as host_ready, because the
  // local copy is a cycle late and no block may leave once host_ready is low.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !reset_n_q) begin
      host_valid <= 1'b0;
    end else begin
      host_valid <= send_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send_valid) begin
      host_data <= send_block;
    end
  end

endmodule
