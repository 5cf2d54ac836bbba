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
  logic                        insert_q;         // idle owed in slot 0, right after the last block sent
  logic [2:0]                  insert_hold_q;    // blocks before an idle may trigger again, 40G only
  logic [3:0]                  marker_lanes_q;   // lanes that send their marker in this cycle
  logic [16:0]                 row_left_q;       // data blocks before the next marker row
  logic [1:0]                  lane_q;           // host lane of the next aggregate block
  logic [57:0]                 scramble_state_q;
  logic [3:0]                  out_valid_q;
  logic [3:0][65:0]            out_block_q;
  logic [3:0]                  out_marker_q;
  logic [3:0][7:0]             bip_q;

  // STAGE B SELECTION
  // In 40G mode an inserted idle takes the next free slot: slot 1 behind a trigger in slot 0, or
  // slot 0 of the next cycle behind a trigger in slot 1, with the held block moving up to slot 1.
  logic       debt_positive;
  logic       defer_insert;
  logic       take0;
  logic       take1;
  logic       eligible0;
  logic       eligible1;
  logic [2:0] hold_after0;
  logic       trigger0;
  logic       trigger1;
  logic       insert_now;
  logic       valid0;
  logic       valid1;
  logic [1:0] consume;
  logic [1:0] data_sent;

  assign debt_positive = (debt_q > 0);
  assign defer_insert = !wide || insert_q;
  assign take0 = (a_count != 2'd0) && (wide || !insert_q);
  assign eligible0 = !wide || (insert_hold_q == 3'd0);
  assign trigger0 = take0 && a_idle[0] && debt_positive && eligible0;
  assign insert_now = trigger0 && !defer_insert;
  assign take1 = wide && !insert_q && (a_count == 2'd2) && !trigger0;
  assign hold_after0 = (take0 && (insert_hold_q != 3'd0)) ? insert_hold_q - 3'd1 : insert_hold_q;
  assign eligible1 = (hold_after0 == 3'd0);
  assign trigger1 = take1 && a_idle[1] && debt_positive && eligible1;
  assign valid0 = insert_q || take0;
  assign valid1 = (wide && insert_q && take0) || insert_now || take1;
  assign consume = 2'(take0) + 2'(take1);
  assign data_sent = 2'(valid0) + 2'(valid1);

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
  logic [63:0]  scramble_source1;
  logic [1:0]   header0;
  logic [1:0]   header1;
  logic [121:0] scrambled0;
  logic [121:0] scrambled1;

  always_comb begin
    scramble_source0 = a_block[0][65:2];
    header0 = a_block[0][1:0];
    scramble_source1 = a_block[1][65:2];
    header1 = a_block[1][1:0];
    if (insert_q) begin
      scramble_source0 = IDLE_PAYLOAD;
      header0 = mlg_pkg::SYNC_CONTROL;
      scramble_source1 = a_block[0][65:2];
      header1 = a_block[0][1:0];
    end else if (insert_now) begin
      scramble_source1 = IDLE_PAYLOAD;
      header1 = mlg_pkg::SYNC_CONTROL;
    end
  end

  assign scrambled0 = mlg_pkg::scramble(scramble_state_q, scramble_source0);
  assign scrambled1 = mlg_pkg::scramble(scrambled0[121:64], scramble_source1);

  // MARKER ROW
  // A lane sends its marker in the cycle after its last block of the row. Its next block is four
  // positions on, at least two cycles later, so the lane's output register is always free for the
  // marker and the data slots never wait. The marker takes its BIP from the accumulator input, which
  // already holds the lane's last block. A new cadence sends all four markers in the first cycle out
  // of reset, while stage A is still empty.
  logic [3:0][7:0]  bip_next;
  logic [3:0][65:0] marker_of_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      bip_next[lane] = bip_q[lane];
      if (out_valid_q[lane]) begin
        bip_next[lane] = mlg_pkg::bip_step(out_marker_q[lane] ? 8'h00 : bip_q[lane], out_block_q[lane]);
      end
      marker_of_lane[lane] = mlg_pkg::marker_block(mlg_pkg::AM40_M0[lane], mlg_pkg::AM40_M1[lane],
                                                   mlg_pkg::AM40_M2[lane], bip_next[lane]);
    end
  end

  // ROW END
  logic       tail0;
  logic       tail1;
  logic [1:0] lane0;
  logic [1:0] lane1;
  logic [3:0] marker_lanes_next;

  assign tail0 = (row_left_q <= 17'd4);
  assign tail1 = (row_left_q >= 17'd2) && (row_left_q <= 17'd5);
  assign lane0 = wide ? lane_q : 2'd0;
  assign lane1 = lane0 + 2'd1;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      marker_lanes_next[lane] = wide && ((valid0 && tail0 && (lane0 == 2'(lane)))
                                         || (valid1 && tail1 && (lane1 == 2'(lane))));
    end
  end

  // STAGE B REGISTERS
  logic signed [DEBT_BITS-1:0] debt_change;

  always_comb begin
    debt_change = DEBT_BITS'(pop_marker[0]) + DEBT_BITS'(pop_marker[1]);
    if (trigger0 || trigger1) begin
      debt_change = debt_change - 1;
    end
    if (marker_lanes_q[0]) begin
      debt_change = debt_change - 4;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      debt_q <= '0;
      insert_q <= 1'b0;
      insert_hold_q <= '0;
      marker_lanes_q <= wide ? 4'hF : 4'h0;
      row_left_q <= ROW_DATA_BLOCKS;
      lane_q <= '0;
      scramble_state_q <= '0;
    end else begin
      debt_q <= debt_q + debt_change;
      insert_q <= (trigger0 && defer_insert) || trigger1;
      if (trigger0 || trigger1) begin
        insert_hold_q <= 3'd7;
      end else if (take1 && (hold_after0 != 3'd0)) begin
        insert_hold_q <= hold_after0 - 3'd1;
      end else begin
        insert_hold_q <= hold_after0;
      end
      marker_lanes_q <= marker_lanes_next;
      if (wide && (17'(data_sent) >= row_left_q)) begin
        row_left_q <= row_left_q + ROW_DATA_BLOCKS - 17'(data_sent);
      end else if (wide) begin
        row_left_q <= row_left_q - 17'(data_sent);
      end
      lane_q <= lane_q + data_sent;
      if (valid1) begin
        scramble_state_q <= scrambled1[121:64];
      end else if (valid0) begin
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
        out_valid_q[lane] <= (lane < LANES) && (marker_lanes_q[lane] || (valid0 && (lane0 == 2'(lane)))
                                                || (valid1 && (lane1 == 2'(lane))));
        out_marker_q[lane] <= marker_lanes_q[lane];
        bip_q[lane] <= bip_next[lane];
      end
      if (marker_lanes_q[lane]) begin
        out_block_q[lane] <= marker_of_lane[lane];
      end else if (valid0 && (lane0 == 2'(lane))) begin
        out_block_q[lane] <= {scrambled0[63:0], header0};
      end else if (valid1 && (lane1 == 2'(lane))) begin
        out_block_q[lane] <= {scrambled1[63:0], header1};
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
