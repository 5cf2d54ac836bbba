// Lane partition: five PCS lanes from one SerDes, locked, checked and passed to core_clk.
module lane_rx #(
  parameter int FIFO_DEPTH = 8
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [79:0]  rx_data,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [4:0]   lane_valid,
  output logic [329:0] lane_block,
  output logic [4:0]   lane_marker,
  input  logic [4:0]   lane_credit,
  input  logic [4:0]   cfg_lane_enable,
  input  logic [8:0]   cfg_spacing,
  output logic [4:0]   sts_block_lock,
  output logic [4:0]   sts_marker_lock,
  output logic [4:0]   sts_bip_error,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  localparam int LANES = mlg_pkg::LANES_PER_PARTITION;

  // RESETS
  logic rx_reset_n;
  logic core_reset_n;

  reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .rst_n_in  (rx_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // INPUT REGISTER
  logic [79:0] rx_data_q;

  always_ff @(posedge rx_clk) begin
    rx_data_q <= rx_data;
  end

  // MARKER SPACING
  // A new spacing is taken once three samples agree, and every lane then hunts for markers again.
  logic [8:0]  spacing_seen;
  logic [8:0]  spacing_last;
  logic [8:0]  spacing_before;
  logic [8:0]  spacing;
  logic [7:0]  spacing_less_one;
  logic        spacing_stable;
  logic        relock;
  logic [13:0] period;

  for (genvar b = 0; b < 9; b++) begin : g_spacing_sync
    sync_cell u_sync (
      .clk (rx_clk),
      .d   (cfg_spacing[b]),
      .q   (spacing_seen[b])
    );
  end

  always_ff @(posedge rx_clk) begin
    spacing_last <= spacing_seen;
    spacing_before <= spacing_last;
  end

  assign spacing_stable = (spacing_seen == spacing_last) & (spacing_last == spacing_before);

  always_ff @(posedge rx_clk) begin
    if (!rx_reset_n) begin
      spacing <= spacing_seen;
      relock <= 1'b0;
    end else if (spacing_stable && (spacing_seen != spacing)) begin
      spacing <= spacing_seen;
      relock <= 1'b1;
    end else begin
      relock <= 1'b0;
    end
  end

  // A spacing of 256 wraps to 255 here, which is the intended value.
  assign spacing_less_one = spacing[7:0] - 8'd1;

  always_ff @(posedge rx_clk) begin
    period <= {spacing_less_one, 6'h3f};
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // Deinterleave
    logic [15:0] word;

    for (genvar k = 0; k < 16; k++) begin : g_bit
      assign word[k] = rx_data_q[l + 5 * k];
    end

    // Gate and reset
    logic lane_clk;
    logic lane_rst_n;
    logic write_busy;

    lane_gate u_gate (
      .rx_clk      (rx_clk),
      .rx_rst_n    (rx_reset_n),
      .lane_enable (cfg_lane_enable[l]),
      .flush       (write_busy),
      .test_enable (scan_en),
      .gated_clk   (lane_clk),
      .lane_rst_n  (lane_rst_n)
    );

    // Block and marker lock
    logic [65:0] block;
    logic        block_valid;
    logic        block_lock;
    logic        marker_locked;
    logic        write_valid;
    logic [66:0] write_data;
    logic        bip_error;

    block_sync u_block_sync (
      .clk         (lane_clk),
      .rst_n       (lane_rst_n),
      .word        (word),
      .block       (block),
      .block_valid (block_valid),
      .block_lock  (block_lock)
    );

    marker_lock u_marker_lock (
      .clk         (lane_clk),
      .rst_n       (lane_rst_n),
      .block       (block),
      .block_valid (block_valid),
      .block_lock  (block_lock),
      .relock      (relock),
      .period      (period),
      .marker_lock (marker_locked),
      .write_valid (write_valid),
      .write_data  (write_data),
      .bip_error   (bip_error)
    );

    // Lane FIFO and output register
    logic        read_ready;
    logic [66:0] read_data;
    logic        credit_return;
    logic [1:0]  credits;

    lane_fifo #(
      .DEPTH (FIFO_DEPTH),
      .WIDTH (67)
    ) u_fifo (
      .write_clk      (lane_clk),
      .write_free_clk (rx_clk),
      .write_rst_n    (lane_rst_n),
      .write_valid    (write_valid),
      .write_data     (write_data),
      .write_busy     (write_busy),
      .read_clk       (core_clk),
      .read_rst_n     (core_reset_n),
      .read_ready     (read_ready),
      .read_valid     (lane_valid[l]),
      .read_data      (read_data)
    );

    assign lane_block[66*l +: 66] = read_data[65:0];
    assign lane_marker[l] = read_data[66];

    // Credits
    // The count still includes the block in the output register, so that block is taken off before a new read.
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        credit_return <= 1'b0;
      end else begin
        credit_return <= lane_credit[l];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        credits <= 2'd2;
      end else begin
        credits <= credits + {1'b0, credit_return} - {1'b0, lane_valid[l]};
      end
    end

    assign read_ready = credits[1] | (credits[0] & ~lane_valid[l]);

    // Status
    logic bip_error_seen;
    logic bip_error_last;

    sync_cell u_block_lock_sync (
      .clk (core_clk),
      .d   (block_lock),
      .q   (sts_block_lock[l])
    );

    sync_cell u_marker_lock_sync (
      .clk (core_clk),
      .d   (marker_locked),
      .q   (sts_marker_lock[l])
    );

    // The BIP error flag is a one-cycle rx_clk level, three core cycles wide, and its rising edge makes the pulse.
    // A level is used instead of a toggle because a reset can only lower it, so a reset never makes a pulse.
    sync_cell u_bip_error_sync (
      .clk (core_clk),
      .d   (bip_error),
      .q   (bip_error_seen)
    );

    always_ff @(posedge core_clk) begin
      bip_error_last <= bip_error_seen;
    end

    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        sts_bip_error[l] <= 1'b0;
      end else begin
        sts_bip_error[l] <= bip_error_seen & ~bip_error_last;
      end
    end

  end

  // SCAN
  // Chains are stitched by the flow, so scan_in has no load in the RTL.
  assign scan_out = 2'b00;

endmodule
