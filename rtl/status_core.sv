// Core-clock status state: BIP error counters and sticky error bits.
module status_core (
  input  logic          core_clk,
  input  logic          core_rst_n,          // synchronized
  input  logic          ctl_rst_n,           // core_clk flop from the clock entry
  input  logic [19:0]   bip_error,
  input  logic [9:0]    align_loss,
  input  logic [9:0]    buffer_error,
  input  logic          bip_clear_toggle,
  input  logic [4:0]    bip_clear_lane,
  input  logic          align_clear_toggle,
  input  logic [9:0]    align_clear_mask,
  input  logic          buffer_clear_toggle,
  input  logic [9:0]    buffer_clear_mask,
  output logic [319:0]  bip_count,
  output logic [9:0]    align_loss_sticky,
  output logic [9:0]    buffer_error_sticky
);

  // LOCAL RESET
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // CLEAR STROBES
  // The toggles are ctl_clk flops on a synchronous path. While the ctl_clk
  // domain is in reset its toggles return to 0, and the strobes are masked
  // so that this never reads as a request.
  logic bip_clear_seen;
  logic align_clear_seen;
  logic buffer_clear_seen;
  logic bip_clear;
  logic align_clear;
  logic buffer_clear;

  always_ff @(posedge core_clk) begin
    bip_clear_seen <= bip_clear_toggle;
    align_clear_seen <= align_clear_toggle;
    buffer_clear_seen <= buffer_clear_toggle;
  end

  assign bip_clear = ctl_rst_n & (bip_clear_toggle ^ bip_clear_seen);
  assign align_clear = ctl_rst_n & (align_clear_toggle ^ align_clear_seen);
  assign buffer_clear = ctl_rst_n & (buffer_clear_toggle ^ buffer_clear_seen);

  // BIP ERROR COUNTERS
  for (genvar lane = 0; lane < 20; lane++) begin : g_bip
    logic [15:0] count;
    logic        clear;

    assign clear = bip_clear & (bip_clear_lane == 5'(lane));

    always_ff @(posedge core_clk) begin
      if (!reset_n_q) begin
        count <= '0;
      end else if (clear) begin
        count <= 16'(bip_error[lane]);
      end else if (bip_error[lane] && count != '1) begin
        count <= count + 16'd1;
      end
    end

    assign bip_count[16 * lane +: 16] = count;
  end

  // STICKY BITS
  // A set in the cycle of its clear wins.
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      align_loss_sticky <= '0;
      buffer_error_sticky <= '0;
    end else begin
      align_loss_sticky <= (align_loss_sticky & ~({10{align_clear}} & align_clear_mask)) | align_loss;
      buffer_error_sticky <= (buffer_error_sticky & ~({10{buffer_clear}} & buffer_clear_mask)) | buffer_error;
    end
  end

endmodule
