// MLG marker lock and BIP3 check of one PCS lane.
module marker_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] block,
  input  logic        block_valid,
  input  logic        block_lock,
  input  logic        relock,        // marker spacing changed
  input  logic [13:0] period,        // marker spacing in blocks, less one
  output logic        marker_lock,
  output logic        write_valid,
  output logic [66:0] write_data,    // {marker, block}
  output logic        bip_error      // one cycle per failing marker
);

  // MARKER DECODE
  logic [5:0]  found;
  logic        found_valid;
  logic        matched;
  logic [13:0] distance;        // blocks to the next marker position
  logic        at_marker;
  logic [4:0]  lane;            // lane number being confirmed or locked
  logic        confirming;
  logic [1:0]  misses;

  assign found = mlg_pkg::marker_lane(block);
  assign found_valid = found[5];
  assign at_marker = (distance == '0);
  assign matched = found_valid & (found[4:0] == lane);

  // LOCK STATE
  // A lane confirms a marker at the block exactly one spacing later. Once locked it needs four marker positions
  // in a row without its own marker to return to hunting.
  logic run;
  logic lock_held;

  assign run = rst_n & block_lock & ~relock;

  always_ff @(posedge clk) begin
    if (!run) begin
      marker_lock <= 1'b0;
      confirming <= 1'b0;
      misses <= '0;
    end else if (block_valid) begin
      if (marker_lock) begin
        if (at_marker) begin
          if (matched) begin
            misses <= '0;
          end else if (misses == 2'd3) begin
            marker_lock <= 1'b0;
          end else begin
            misses <= misses + 1'b1;
          end
        end
      end else if (confirming && at_marker && matched) begin
        marker_lock <= 1'b1;
        confirming <= 1'b0;
        misses <= '0;
      end else if (!confirming || at_marker) begin
        confirming <= found_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      if ((marker_lock || confirming) ? at_marker : found_valid) begin
        distance <= period;
      end else begin
        distance <= distance - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid && !marker_lock && (!confirming || at_marker) && found_valid) begin
      lane <= found[4:0];
    end
  end

  // FIFO WRITE
  // The confirming marker is the first block written, and a lane leaving lock at its fourth missed marker writes
  // nothing more.
  assign lock_held = marker_lock ? (~at_marker | matched | (misses != 2'd3)) : (confirming & at_marker & matched);

  always_ff @(posedge clk) begin
    if (!run) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= block_valid & lock_held;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {at_marker, block};
  end

  // BIP3
  // The accumulator restarts with the marker's own contribution at each marker position. The locking marker has
  // no previous marker, so only later ones are checked.
  logic [7:0] bip;
  logic       row_start;

  assign row_start = marker_lock ? at_marker : found_valid;

  always_ff @(posedge clk) begin
    if (block_valid) begin
      if (row_start) begin
        bip <= mlg_pkg::bip_step(8'd0, block);
      end else begin
        bip <= mlg_pkg::bip_step(bip, block);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      bip_error <= 1'b0;
    end else begin
      bip_error <= block_valid & marker_lock & at_marker & (bip != block[33:26]);
    end
  end

endmodule
