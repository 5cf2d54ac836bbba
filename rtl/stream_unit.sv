// Stream unit: MLG marker removal, descramble, idle insertion by count and scramble, with the 40GBASE-R path in units 0 and 4.
module stream_unit #(
  parameter int UNIT = 0
) (
  input  logic         clk,          // own gated clock
  input  logic         core_rst_n,   // input queue only
  input  logic         unit_rst_n,
  input  logic         wide_mode,    // 40GBASE-R octet, ignored outside units 0 and 4
  input  logic [1:0]   in_valid,
  input  logic [131:0] in_block,
  input  logic [1:0]   in_marker,
  output logic [1:0]   pop_count,
  output logic         busy,
  output logic [3:0]   out_valid,    // host lanes 4m..4m+3 in 40G mode, else lane 0 only
  output logic [263:0] out_block
);

  localparam bit WIDE = (UNIT == 0) || (UNIT == 4);
  localparam int SLOTS = WIDE ? 2 : 1;
  localparam int LANES = WIDE ? 4 : 1;
  localparam int HELD_BITS = $clog2(SLOTS + 1);
  localparam int DEBT_BITS = 12;
  localparam logic [16:0] ROW_DATA_BLOCKS = 17'(4 * (mlg_pkg::AM40_SPACING - 1));
  localparam logic [63:0] IDLE_PAYLOAD = 64'(mlg_pkg::TYPE_IDLE);

  logic wide;

  assign wide = WIDE && wide_mode;

  // INPUT QUEUE
  logic [SLOTS-1:0]         queue_in_valid;
  logic [SLOTS-1:0][66:0]   queue_in_data;
  logic [SLOTS-1:0]         head_valid;
  logic [SLOTS-1:0][66:0]   head_data;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      queue_in_valid[slot] = in_valid[slot];
      queue_in_data[slot] = {in_marker[slot], in_block[66*slot +: 66]};
    end
  end

  stream_queue #(
    .SLOTS (SLOTS),
    .DEPTH (mlg_pkg::su_queue_depth(UNIT))
  ) u_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .in_valid   (queue_in_valid),
    .in_data    (queue_in_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop_count  (pop_count),
    .busy       (busy)
  );

  // STAGE A STATE
  logic [HELD_BITS-1:0]   a_count_q;     // descrambled blocks held, slot 0 first
  logic [SLOTS-1:0][65:0] a_block_q;
  logic [SLOTS-1:0]       a_idle_q;
  logic [57:0]            descramble_state_q;
  logic [1:0]             a_count;
  logic [1:0][65:0]       a_block;
  logic [1:0]             a_idle;

  // Narrow units hold one block and read their second slot as empty.
  always_comb begin
    a_count = 2'(a_count_q);
    a_block = '0;
    a_idle = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      a_block[slot] = a_block_q[slot];
      a_idle[slot] = a_idle_q[slot];
    end
  end

  // STAGE B STATE
  logic signed [DEBT_BITS-1:0] debt_q;
  logic                        insert_q;         // idle owed right after the last idle sent
  logic [1:0]                  marker_pairs_q;   // marker row pairs still to send
  logic [16:0]                 row_left_q;       // data blocks before the next marker row
  logic [1:0]                  lane_q;           // host lane of the next aggregate block
  logic [57:0]                 scramble_state_q;
  logic [3:0]                  out_valid_q;
  logic [3:0][65:0]            out_block_q;
  logic [3:0]                  out_marker_q;
  logic [3:0][7:0]             bip_q;

  // STAGE B SELECTION
  logic       debt_positive;
  logic       send_markers;
  logic       send_insert;
  logic       take0;
  logic       take1;
  logic       trigger0;
  logic       trigger1;
  logic       last0;
  logic [1:0] consume;
  logic [1:0] data_sent;
  logic       row_done;

  assign debt_positive = (debt_q > 0);
  assign send_markers = wide && (marker_pairs_q != 2'd0);
  assign send_insert = !send_markers && insert_q;
  assign take0 = !send_markers && !insert_q && (a_count != 2'd0);
  assign trigger0 = take0 && a_idle[0] && debt_positive;
  assign last0 = wide && (row_left_q == 17'd1);
  assign take1 = WIDE && take0 && wide && (a_count == 2'd2) && !trigger0 && !last0;
  assign trigger1 = take1 && a_idle[1] && debt_positive;
  assign consume = 2'(take0) + 2'(take1);
  assign data_sent = 2'(send_insert) + 2'(take0) + 2'(take1);
  assign row_done = wide && (((data_sent == 2'd1) && (row_left_q == 17'd1)) || ((data_sent == 2'd2) && (row_left_q == 17'd2)));

  // STAGE A LOAD
  logic [1:0]       remaining;
  logic [1:0]       free_slots;
  logic [1:0]       free_after0;
  logic [1:0]       pop;
  logic [1:0]       pop_data;
  logic [1:0]       pop_marker;
  logic [121:0]     descrambled0;
  logic [121:0]     descrambled1;
  logic [57:0]      state_between;
  logic [65:0]      plain0;
  logic [65:0]      plain1;
  logic [65:0]      new_block0;
  logic             new_idle0;
  logic             new_idle1;
  logic [1:0]       new_count;
  logic [1:0][65:0] a_block_next;
  logic [1:0]       a_idle_next;

  assign remaining = a_count - consume;
  assign free_slots = 2'(SLOTS) - remaining;

  // A unit held in reset still drains its queue, so that the read path gets every credit back. The
  // reset holds stage A empty, so every slot reads as free and the queue empties without the reset
  // itself entering this logic.
  always_comb begin
    pop = '0;
    free_after0 = free_slots;
    pop[0] = head_valid[0] && (head_data[0][66] || (free_slots != 2'd0));
    if (pop[0] && !head_data[0][66]) begin
      free_after0 = free_slots - 2'd1;
    end
    if (WIDE) begin
      pop[1] = pop[0] && head_valid[SLOTS-1] && (head_data[SLOTS-1][66] || (free_after0 != 2'd0));
    end
  end

  assign pop_count = 2'(pop[0]) + 2'(pop[1]);
  assign pop_marker[0] = pop[0] && head_data[0][66];
  assign pop_marker[1] = pop[1] && head_data[SLOTS-1][66];
  assign pop_data[0] = pop[0] && !head_data[0][66];
  assign pop_data[1] = pop[1] && !head_data[SLOTS-1][66];

  // Markers are not scrambled, so they leave the descrambler state alone.
  assign descrambled0 = mlg_pkg::descramble(descramble_state_q, head_data[0][65:2]);
  assign state_between = pop_data[0] ? descrambled0[121:64] : descramble_state_q;
  assign descrambled1 = mlg_pkg::descramble(state_between, head_data[SLOTS-1][65:2]);
  assign plain0 = {descrambled0[63:0], head_data[0][1:0]};
  assign plain1 = {descrambled1[63:0], head_data[SLOTS-1][1:0]};
  assign new_block0 = pop_data[0] ? plain0 : plain1;
  assign new_idle0 = mlg_pkg::is_idle(new_block0);
  assign new_idle1 = mlg_pkg::is_idle(plain1);
  assign new_count = 2'(pop_data[0]) + 2'(pop_data[1]);

  always_comb begin
    a_block_next = a_block;
    a_idle_next = a_idle;
    if (remaining == 2'd0) begin
      a_block_next[0] = new_block0;
      a_idle_next[0] = new_idle0;
      a_block_next[1] = plain1;
      a_idle_next[1] = new_idle1;
    end else if ((remaining == 2'd1) && (consume != 2'd0)) begin
      a_block_next[0] = a_block[1];
      a_idle_next[0] = a_idle[1];
      a_block_next[1] = new_block0;
      a_idle_next[1] = new_idle0;
    end else if (remaining == 2'd1) begin
      a_block_next[1] = new_block0;
      a_idle_next[1] = new_idle0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      a_count_q <= '0;
      descramble_state_q <= '0;
    end else begin
      a_count_q <= HELD_BITS'(remaining + new_count);
      if (pop_data[1]) begin
        descramble_state_q <= descrambled1[121:64];
      end else begin
        descramble_state_q <= state_between;
      end
    end
  end

  always_ff @(posedge clk) begin
    a_block_q <= a_block_next[SLOTS-1:0];
    a_idle_q <= a_idle_next[SLOTS-1:0];
  end

  // SCRAMBLE
  logic [63:0]  scramble_source0;
  logic [121:0] scrambled0;
  logic [121:0] scrambled1;

  assign scramble_source0 = send_insert ? IDLE_PAYLOAD : a_block[0][65:2];
  assign scrambled0 = mlg_pkg::scramble(scramble_state_q, scramble_source0);
  assign scrambled1 = mlg_pkg::scramble(scrambled0[121:64], a_block[1][65:2]);

  // MARKER ROW
  // A row follows a data block on lane 3, and lanes 2 and 3 send their markers a cycle after lanes 0 and 1.
  // A lane's last block therefore reaches its accumulator before the lane's marker is built.
  logic [3:0][7:0]  bip_next;
  logic [3:0][65:0] marker_of_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      bip_next[lane] = bip_q[lane];
      if (out_valid_q[lane]) begin
        bip_next[lane] = mlg_pkg::bip_step(out_marker_q[lane] ? 8'h00 : bip_q[lane], out_block_q[lane]);
      end
      marker_of_lane[lane] = mlg_pkg::marker_block(mlg_pkg::AM40_M0[lane], mlg_pkg::AM40_M1[lane],
                                                   mlg_pkg::AM40_M2[lane], bip_q[lane]);
    end
  end

  // OUTPUT SELECTION
  logic [1:0]  lane0;
  logic [1:0]  lane1;
  logic        valid0;
  logic        valid1;
  logic [65:0] block0;
  logic [65:0] block1;

  assign lane0 = wide ? lane_q : 2'd0;
  assign lane1 = lane0 + 2'd1;
  assign valid0 = send_markers || send_insert || take0;
  assign valid1 = send_markers || take1;

  always_comb begin
    if (send_markers) begin
      block0 = marker_of_lane[lane0];
      block1 = marker_of_lane[lane1];
    end else begin
      block0 = {scrambled0[63:0], send_insert ? mlg_pkg::SYNC_CONTROL : a_block[0][1:0]};
      block1 = {scrambled1[63:0], a_block[1][1:0]};
    end
  end

  // STAGE B REGISTERS
  logic signed [DEBT_BITS-1:0] debt_change;

  always_comb begin
    debt_change = DEBT_BITS'(pop_marker[0]) + DEBT_BITS'(pop_marker[1]);
    if (trigger0 || trigger1) begin
      debt_change = debt_change - 1;
    end
    if (send_markers) begin
      debt_change = debt_change - 2;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      debt_q <= '0;
      insert_q <= 1'b0;
      marker_pairs_q <= wide ? 2'd2 : 2'd0;
      row_left_q <= ROW_DATA_BLOCKS;
      lane_q <= '0;
      scramble_state_q <= '0;
    end else begin
      debt_q <= debt_q + debt_change;
      if (trigger0 || trigger1) begin
        insert_q <= 1'b1;
      end else if (send_insert) begin
        insert_q <= 1'b0;
      end
      if (send_markers) begin
        marker_pairs_q <= marker_pairs_q - 2'd1;
      end else if (row_done) begin
        marker_pairs_q <= 2'd2;
      end
      if (row_done) begin
        row_left_q <= ROW_DATA_BLOCKS;
      end else if (wide) begin
        row_left_q <= row_left_q - 17'(data_sent);
      end
      lane_q <= lane_q + 2'(valid0) + 2'(valid1);
      if (take1) begin
        scramble_state_q <= scrambled1[121:64];
      end else if (take0 || send_insert) begin
        scramble_state_q <= scrambled0[121:64];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!unit_rst_n) begin
        out_valid_q[lane] <= 1'b0;
        out_marker_q[lane] <= 1'b0;
        bip_q[lane] <= '0;
      end else begin
        out_valid_q[lane] <= (lane < LANES) && ((valid0 && (lane0 == 2'(lane))) || (valid1 && (lane1 == 2'(lane))));
        out_marker_q[lane] <= send_markers;
        bip_q[lane] <= bip_next[lane];
      end
      if (valid0 && (lane0 == 2'(lane))) begin
        out_block_q[lane] <= block0;
      end else if (valid1 && (lane1 == 2'(lane))) begin
        out_block_q[lane] <= block1;
      end
    end
  end

  always_comb begin
    out_valid = '0;
    out_block = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      out_valid[lane] = out_valid_q[lane];
      out_block[66*lane +: 66] = out_block_q[lane];
    end
  end

endmodule
