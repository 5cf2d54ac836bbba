`timescale 1ns / 1ps

package callisto_mlg_tb_pkg;
  import mlg_pkg::*;

  typedef logic [65:0] block_t;

  // Source record of one non-idle block: the block, its position in the stream
  // (markers excluded), the MLG markers of the stream before it, and its row.
  typedef struct packed {
    logic [65:0] blk;
    logic [39:0] pos;
    logic [23:0] marks;
    logic [31:0] row;
  } record_t;

  // First transmitted row: a multiple of every marker spacing, less a lead-in
  // long enough for block lock before the first marker arrives.
  localparam int FIRST_MARKER_ROW = 32768;
  localparam int LEAD_IN_ROWS = 320;
  localparam int AM40_LANE_SPACING = 16384;

  // Core cycles from the partition output register to the host register
  localparam int LATENCY_CYCLES = 14;

  // Events that the latency run counts in a 40G row
  localparam string EVENT_NAMES [4] = '{"with an inserted idle", "with a regenerated marker row inside",
                                        "after eight idles", "with seven idles ahead of one block"};

  // Marker recognition script: near-miss markers, and a valid pair closer than a spacing
  localparam int NEAR_MARKERS = 140;
  localparam int PAIR_FIRST = 150;
  localparam int PAIR_GAP = 37;

  // 40GBASE-R marker bytes M0, M1, M2 of PCS lanes 0 to 3 (IEEE Std 802.3 Table 82-3)
  localparam logic [7:0] AM40_BYTES [4][3] = '{
    '{8'h90, 8'h76, 8'h47},
    '{8'hF0, 8'hC4, 8'hE6},
    '{8'hC5, 8'h65, 8'h9B},
    '{8'hA2, 8'h79, 8'h3D}};

  // BIP3 over one more block (IEEE Std 802.3 Table 82-4). The regenerated
  // 40GBASE-R markers are checked with this and the table above, not with the
  // design's package, so that a wrong constant there cannot hide.
  function automatic logic [7:0] bip3_step(logic [7:0] bip, logic [65:0] blk);
    logic [7:0] next;
    next = bip;
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        next[k] ^= blk[2 + k + 8 * j];
      end
    end
    next[3] ^= blk[0];
    next[4] ^= blk[1];
    return next;
  endfunction

  // Ring sizes. Every buffer of the bench is a fixed array with a head and a
  // count, because queues in class members lose entries under Verilator 5.046.
  localparam int LANE_RING = 512;     // blocks per flat lane, skew plus filler
  localparam int RECORD_RING = 8192;  // records per stream and epoch
  localparam int ROW_RING = 512;      // arrival times per flat lane
  localparam int HOST_RING = 1024;    // 40G blocks per host lane before reassembly
  localparam int REPLAY_DEPTH = 4096; // expected blocks per host lane

  // Transmitter, host receiver and checker state, kept in a class so that the
  // simulator compiles each routine once instead of inlining it at every call.
  class Bench;

    // RUN SETTINGS
    string test_name = "workload";
    real   core_period = 1.0;
    real   rx_period = 3.10272;             // 322.265625 MHz + 100 ppm
    real   rx_phase [4];
    int    spacing_blocks = 256;
    int    skew_bits [20];
    int    logical_to_flat [20];
    int    flat_to_logical [20];
    int    errors = 0;
    longint cycle = 0;

    // RANDOM NUMBERS
    // A fixed generator keeps every run repeatable on any simulator.
    int unsigned random_state = 32'h2545_f491;

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    // REPORTING
    function void fail(string reason);
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL at %0.3f ns: %s", $realtime, reason);
      end
    endfunction

    function void note(string text);
      $display("[%0.3f ns] %s", $realtime, text);
    endfunction

    // TRANSMITTER LANES
    block_t lane_ring [20][LANE_RING];
    int     lane_ring_row [20][LANE_RING];
    int     lane_count [20];      // blocks ever put in the ring
    block_t lane_block [20];
    int     lane_head [20];       // next ring entry to send
    int     lane_bit [20];
    int     lane_row [20];          // row on the wire, -1 for filler
    int     lane_last_row [20];     // last real row put on the wire
    bit     lane_header_bad [20];
    int     lane_delay [20];        // filler blocks still to insert
    int     lane_skip [20];         // blocks still to drop
    int     lane_bip_flip [20];     // markers still to send with a wrong BIP
    int     lane_wrong_marker [20]; // markers still to send with the partner lane's number
    logic [7:0] tx_bip [20];        // per logical lane

    // Rows that every lane sends altered, set by the partition checks
    int     alternate_from = -1;    // alternating bits, a valid header at every offset
    int     alternate_to = -1;
    int     suppress_from = -1;     // MLG markers sent as data
    int     suppress_to = -1;
    int     script_start = -1;      // near-miss markers, then the same one spacing later
    int     script_period = 0;
    int     bad_from [2] = '{-1, -1};
    int     bad_to [2] = '{-1, -1};
    logic [1:0] header_flips [20];  // header bits sent inverted since the last marker
    int     bip_expected [20];
    int     next_row;
    bit     idle_script = 1'b0;     // 40G sources follow script_idle
    int     script_from = -1;       // first marker row of the script
    bit     record_timing = 1'b0;
    real    row_end [20][ROW_RING];  // sampling time of the last bit of a row, per flat lane
    int     row_end_row [20][ROW_RING];

    // STREAM SOURCES
    bit     tx_octet_40g [2];
    int     tx_switch_row [2];
    bit     tx_switch_to [2];
    int     src_epoch [10];
    bit     src_in_frame [10];
    int     src_frame_left [10];
    int     src_idle_left [10];
    int     src_index [10];
    longint src_pos [10];
    int     src_marks [10];
    logic [57:0] tx_scrambler [10];
    record_t rec [10][4][RECORD_RING];
    int      rec_count [10][4];

    function bit ring_overflow(string what, int used, int size);
      if (used >= size) begin
        fail($sformatf("bench %s buffer of %0d entries overflows", what, size));
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // A record is held while fewer than RECORD_RING newer ones were written.
    function bit rec_held(int slot, int epoch, int index);
      return index >= 0 && index < rec_count[slot][epoch] && rec_count[slot][epoch] - index <= RECORD_RING;
    endfunction

    function record_t rec_at(int slot, int epoch, int index);
      return rec[slot][epoch][index % RECORD_RING];
    endfunction

    // The oldest record that a running checker still waits for must stay held.
    function void push_record(int slot, record_t entry);
      int epoch;
      epoch = src_epoch[slot];
      if (chk_epoch[slot] == epoch && chk_started[slot] && !chk_gap[slot]) begin
        void'(ring_overflow($sformatf("record (slot %0d)", slot), rec_count[slot][epoch] - chk_expect[slot],
                            RECORD_RING));
      end
      rec[slot][epoch][rec_count[slot][epoch] % RECORD_RING] = entry;
      rec_count[slot][epoch]++;
    endfunction

    function void reset_source(int slot);
      src_in_frame[slot] = 1'b0;
      src_frame_left[slot] = 0;
      src_idle_left[slot] = 2;
      src_index[slot] = 0;
      src_pos[slot] = 0;
      src_marks[slot] = 0;
    endfunction

    // Next descrambled block of a stream. Every non-idle block carries its slot,
    // epoch and record index in bits 65:36, and is recorded.
    function block_t source_block(int slot, int row);
      block_t blk;
      logic [7:0] kind;
      logic [1:0] header;
      if (src_idle_left[slot] > 0) begin
        src_idle_left[slot]--;
        blk = idle_block();
      end else begin
        if (!src_in_frame[slot]) begin
          header = SYNC_CONTROL;
          kind = 8'h78;
          src_in_frame[slot] = 1'b1;
          src_frame_left[slot] = random_range(1, 12);
        end else if (src_frame_left[slot] > 0) begin
          header = SYNC_DATA;
          kind = 8'(random32());
          src_frame_left[slot]--;
        end else begin
          header = SYNC_CONTROL;
          kind = 8'h87;
          src_in_frame[slot] = 1'b0;
          src_idle_left[slot] = random_range(1, 6);
        end
        blk = {4'(slot), 2'(src_epoch[slot]), 24'(src_index[slot]), 26'(random32()), kind, header};
        push_record(slot, {blk, 40'(src_pos[slot]), 24'(src_marks[slot]), 32'(row)});
        src_index[slot]++;
      end
      src_pos[slot]++;
      return blk;
    endfunction

    // An idle at a scripted position, outside the frame sequence.
    function block_t source_idle(int slot);
      src_pos[slot]++;
      return idle_block();
    endfunction

    // Idle at position t of a 40G row. Idles come only in the even rows 2 to 16 after each marker
    // row: eight idles, one idle at positions 0, 1 and 6, seven idles ahead of one block, idles at
    // 0 and 2, and one idle at 0 twice more. That is one idle to insert in each of these rows, 8 a
    // spacing, as many as the marker row adds to the debt. The rows between carry data only.
    // The script starts one spacing after the stream starts, so the 4 idles owed at the start
    // stay owed, and a regenerated marker row then falls 4 blocks into the data row after a marker
    // row, ahead of that row's last four blocks.
    function bit script_idle(int row, int t);
      if (!idle_script || script_from < 0 || row < script_from) return 1'b0;
      case (row % spacing_blocks)
        2: return 1'b1;
        4, 14, 16: return t == 0;
        6: return t == 1;
        8: return t == 6;
        10: return t < 7;
        12: return t == 0 || t == 2;
        default: return 1'b0;
      endcase
    endfunction

    function block_t source_40g(int slot, int row, int t);
      if (!idle_script) return source_block(slot, row);
      if (script_idle(row, t)) return source_idle(slot);
      src_idle_left[slot] = 0;
      return source_block(slot, row);
    endfunction

    function block_t scramble_block(int slot, block_t blk);
      logic [121:0] result;
      result = scramble(tx_scrambler[slot], blk[65:2]);
      tx_scrambler[slot] = result[121:64];
      return {result[63:0], blk[1:0]};
    endfunction

    function bit slot_is_10g(int slot);
      return (slot >= 8) || !tx_octet_40g[slot / 4];
    endfunction

    // One row on all twenty logical lanes.
    function void generate_row();
      block_t blocks [20];
      block_t sent;
      int row;
      bit marker_row;
      row = next_row;
      marker_row = (row % spacing_blocks) == 0;
      for (int m = 0; m < 2; m++) begin
        if (row == tx_switch_row[m]) begin
          tx_octet_40g[m] = tx_switch_to[m];
          script_from = row + spacing_blocks;
          for (int slot = 4 * m; slot < 4 * m + 4; slot++) begin
            src_epoch[slot] = (src_epoch[slot] + 1) % 4;
            reset_source(slot);
          end
          tx_switch_row[m] = -1;
        end
      end

      if (marker_row) begin
        for (int slot = 0; slot < 10; slot++) begin
          if (slot_is_10g(slot)) begin
            src_marks[slot] += 2;
          end else if (slot % 4 == 0) begin
            src_marks[slot] += 8;
          end
        end
      end else begin
        for (int slot = 0; slot < 10; slot++) begin
          if (slot_is_10g(slot)) begin
            blocks[2 * slot] = scramble_block(slot, source_block(slot, row));
            blocks[2 * slot + 1] = scramble_block(slot, source_block(slot, row));
          end
        end
        for (int m = 0; m < 2; m++) begin
          if (tx_octet_40g[m]) begin
            for (int t = 0; t < 8; t++) begin
              blocks[8 * m + 2 * (t % 4) + t / 4] = scramble_block(4 * m, source_40g(4 * m, row, t));
            end
          end
        end
      end

      for (int lane = 0; lane < 20; lane++) begin
        int flat;
        flat = logical_to_flat[lane];
        if (marker_row) begin
          sent = marker_block(MLG_M0[lane], MLG_M1[lane], MLG_M2[lane], tx_bip[lane]);
          if (lane_wrong_marker[flat] > 0) begin
            sent = marker_block(MLG_M0[lane ^ 1], MLG_M1[lane ^ 1], MLG_M2[lane ^ 1], tx_bip[lane]);
            lane_wrong_marker[flat]--;
          end
          if (lane_bip_flip[flat] > 0) begin
            sent[26] = ~sent[26];
            lane_bip_flip[flat]--;
          end
          tx_bip[lane] = bip_step(8'h00, sent);
        end else begin
          sent = blocks[lane];
          tx_bip[lane] = bip_step(tx_bip[lane], sent);
        end
        lane_push(flat, sent, row);
      end
      next_row++;
    endfunction

    function void lane_push(int flat, block_t sent, int row);
      void'(ring_overflow($sformatf("lane %0d", flat), lane_count[flat] - lane_head[flat], LANE_RING));
      lane_ring[flat][lane_count[flat] % LANE_RING] = sent;
      lane_ring_row[flat][lane_count[flat] % LANE_RING] = row;
      lane_count[flat]++;
    endfunction

    function void load_block(int flat);
      while (lane_skip[flat] > 0) begin
        while (lane_head[flat] >= lane_count[flat]) begin
          generate_row();
        end
        lane_head[flat]++;
        lane_skip[flat]--;
      end
      if (lane_delay[flat] > 0) begin
        lane_delay[flat]--;
        lane_block[flat] = {random32(), random32(), SYNC_DATA};
        lane_row[flat] = -1;
      end else begin
        while (lane_head[flat] >= lane_count[flat]) begin
          generate_row();
        end
        lane_block[flat] = lane_ring[flat][lane_head[flat] % LANE_RING];
        lane_row[flat] = lane_ring_row[flat][lane_head[flat] % LANE_RING];
        lane_head[flat]++;
        lane_last_row[flat] = lane_row[flat];
      end
      if (lane_row[flat] >= 0) begin
        alter_block(flat);
      end
      if (lane_header_bad[flat]) begin
        lane_block[flat][1:0] = 2'b00;
      end
      lane_bit[flat] = 0;
    endfunction

    // MARKER RECOGNITION SCRIPT
    // Seven blocks per logical lane that are not its marker: a data header, one
    // complement byte wrong, or one of M0 to M2 changed along with its complement.
    function block_t near_marker(int index);
      block_t blk;
      block_t trial;
      int lane;
      int kind;
      lane = index / 7;
      kind = index % 7;
      blk = marker_block(MLG_M0[lane], MLG_M1[lane], MLG_M2[lane], 8'(index * 29));
      case (kind)
        0: blk[1:0] = SYNC_DATA;
        1: blk[34] = ~blk[34];
        2: blk[42] = ~blk[42];
        3: blk[50] = ~blk[50];
        default: begin
          for (int b = 0; b < 8; b++) begin
            trial = blk;
            trial[2 + 8 * (kind - 4) + b] = ~trial[2 + 8 * (kind - 4) + b];
            trial[34 + 8 * (kind - 4) + b] = ~trial[34 + 8 * (kind - 4) + b];
            if (marker_lane(trial) < 6'h20) return trial;
          end
          fail($sformatf("no near-miss marker of kind %0d for lane %0d", kind, lane));
        end
      endcase
      return blk;
    endfunction

    // The valid pair is the lane's own marker twice, PAIR_GAP blocks apart.
    function bit script_block(int flat, int row, output block_t blk);
      int offset;
      int own;
      offset = row - script_start;
      own = flat_to_logical[flat];
      if (script_start < 0 || offset < 0) return 1'b0;
      if (offset < NEAR_MARKERS) begin
        blk = near_marker(offset);
      end else if (offset == PAIR_FIRST || offset == PAIR_FIRST + PAIR_GAP) begin
        blk = marker_block(MLG_M0[own], MLG_M1[own], MLG_M2[own], 8'h00);
      end else if (offset >= script_period && offset < script_period + NEAR_MARKERS) begin
        blk = near_marker(offset - script_period);
      end else begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void alter_block(int flat);
      block_t blk;
      block_t scripted;
      bit is_marker;
      int row;
      row = lane_row[flat];
      blk = lane_block[flat];
      is_marker = marker_lane(blk) >= 6'h20;
      if (row >= alternate_from && row < alternate_to) begin
        blk = {33{2'b10}};
      end else if (script_block(flat, row, scripted)) begin
        blk = scripted;
      end else if (is_marker && row >= suppress_from && row < suppress_to) begin
        blk = {random32(), random32(), SYNC_DATA};
      end else if (is_marker) begin
        if (header_flips[flat] != 2'b00) bip_expected[flat]++;
        header_flips[flat] = 2'b00;
      end
      for (int k = 0; k < 2; k++) begin
        if (row >= bad_from[k] && row < bad_to[k]) begin
          header_flips[flat] ^= blk[1:0];
          blk[1:0] = 2'b00;
        end
      end
      lane_block[flat] = blk;
    endfunction

    // Sixteen bits of each of the partition's five lanes, bit-interleaved.
    function logic [79:0] serialize(int partition, real sample_time);
      logic [79:0] word;
      int flat;
      for (int l = 0; l < 5; l++) begin
        flat = 5 * partition + l;
        for (int k = 0; k < 16; k++) begin
          if (lane_bit[flat] == 66) begin
            load_block(flat);
          end
          word[l + 5 * k] = lane_block[flat][lane_bit[flat]];
          if (record_timing && lane_bit[flat] == 65 && lane_row[flat] >= 0) begin
            row_end[flat][lane_row[flat] % ROW_RING] = sample_time;
            row_end_row[flat][lane_row[flat] % ROW_RING] = lane_row[flat];
          end
          lane_bit[flat]++;
        end
      end
      return word;
    endfunction

    // Lanes start at different bit positions of the same row sequence, so a lane
    // with more skew is behind the others by exactly its skew.
    function void start_transmitter();
      int max_skew;
      int lead;
      max_skew = 0;
      for (int f = 0; f < 20; f++) begin
        flat_to_logical[logical_to_flat[f]] = f;
        if (skew_bits[f] > max_skew) begin
          max_skew = skew_bits[f];
        end
      end
      next_row = FIRST_MARKER_ROW - LEAD_IN_ROWS;
      for (int f = 0; f < 20; f++) begin
        tx_bip[f] = 8'h00;
      end
      for (int slot = 0; slot < 10; slot++) begin
        tx_scrambler[slot] = {random32(), random32()};
        reset_source(slot);
      end
      for (int r = 0; r < max_skew / 66 + 2; r++) begin
        generate_row();
      end
      for (int f = 0; f < 20; f++) begin
        lead = max_skew - skew_bits[f];
        lane_head[f] = lead / 66;
        load_block(f);
        lane_bit[f] = lead % 66;
      end
    endfunction

    function int max_row_of(logic [19:0] flats);
      int result;
      result = -1;
      for (int f = 0; f < 20; f++) begin
        if (flats[f] && lane_last_row[f] > result) begin
          result = lane_last_row[f];
        end
      end
      return result;
    endfunction

    function int min_row_of(logic [19:0] flats);
      int result;
      result = 32'h7fffffff;
      for (int f = 0; f < 20; f++) begin
        if (flats[f] && lane_last_row[f] < result) begin
          result = lane_last_row[f];
        end
      end
      return result;
    endfunction

    // HOST RECEIVER AND CHECKER
    // Checker state is kept per stream unit slot. A 40G stream uses slot 4m.
    bit     rx_octet_40g [2];
    int     chk_epoch [10];
    bit     chk_started [10];
    int     chk_expect [10];
    bit     chk_gap [10];
    bit     chk_corrupt_pending [10];
    bit     chk_line_errors [10];   // bad sync headers sent on a lane of the stream
    bit     chk_after_error [10];   // last block had a bad header, so this one may be corrupt
    int     line_error_blocks [10];
    int     chk_stale_row [10];
    int     chk_jumps [10];
    longint chk_matched [10];
    longint chk_matched_at_jump [10];
    int     chk_last_index [10];
    int     chk_idles_since [10];
    real    chk_last_time [10];
    int     chk_seg_start [10];
    longint chk_seg_base [10];    // source position less record index at the segment start
    int     chk_seg_marks [10];
    int     chk_seg_idles [10];
    int     chk_seg_regen [10];
    longint chk_last_pos [10];    // source position of the last matched block
    longint chk_trigger_pos [10]; // earliest source position of the last idle that caused an insertion
    int     chk_debt_min [10];
    int     chk_debt_max [10];
    bit     chk_debt_reported [10];
    logic [57:0] rx_scrambler [10];
    bit     latency_check [10];
    real    latency_max [10];
    real    arrival_time;                 // host register edge of the block being checked
    real    rx40_time [10][HOST_RING];
    int     cycles_min [10][8];           // per block of a row
    int     cycles_max [10][8];
    int     cycles_rows [10][8];
    int     cycles_skipped [10];
    int     bank_waits [10];              // measured rows in which a bank write waits
    int     chk_inserted [10];            // inserted idles ahead of the last matched block
    int     row_now [10];                 // row of the last measured block
    int     row_inserted [10];            // inserted idles ahead of that row
    int     row_regen [10];               // regenerated markers ahead of its first block
    int     last_inserted [10];
    int     event_rows [10][4];           // rows measured per event, see EVENT_NAMES
    int     event_max [10][4];
    logic [19:0] slot_lanes [10];

    block_t rx40_ring [10][HOST_RING];
    int     rx40_count [10];
    int     rx40_head [10];
    int     rx40_turn [2];
    int     rx40_marker_seen [2];
    bit     rx40_aligned [2];
    logic [7:0] rx40_bip [10];
    bit     rx40_bip_valid [10];
    int     rx40_since_marker [10];
    int     rx40_bip_checked [10];

    bit     host_grace [10];
    longint host_grace_until [10];
    bit     grace_ended [2];
    int     credit_period [10];
    int     credit_window [10];
    int     credit_out [10];
    int     credit_wait [10];
    int     credit_burst [10];
    int     credit_grant [10];
    longint host_blocks [10];
    bit     host_enabled_expect [10];
    longint host_disabled_since [10];
    bit     first_since_reset [10];     // next block is the first since a core reset

    function void reset_checker(int slot, int epoch);
      chk_epoch[slot] = epoch;
      chk_started[slot] = 1'b0;
      chk_expect[slot] = 0;
      chk_gap[slot] = 1'b1;
      chk_corrupt_pending[slot] = 1'b0;
      chk_line_errors[slot] = 1'b0;
      chk_after_error[slot] = 1'b0;
      chk_stale_row[slot] = -1;
      chk_last_index[slot] = -1;
      chk_idles_since[slot] = 0;
      chk_matched_at_jump[slot] = chk_matched[slot];
    endfunction

    function void reset_rx40(int m);
      rx40_turn[m] = 0;
      rx40_marker_seen[m] = 0;
      rx40_aligned[m] = 1'b0;
      for (int h = 4 * m; h < 4 * m + 4; h++) begin
        rx40_count[h] = 0;
        rx40_head[h] = 0;
        rx40_bip_valid[h] = 1'b0;
        rx40_since_marker[h] = 0;
      end
    endfunction

    function int slot_bound(int slot);
      return (slot < 8 && rx_octet_40g[slot / 4]) ? 12 : 2;
    endfunction

    // Matched block at record index 'index' of the slot's current epoch.
    function void accept_block(int slot, int index);
      record_t entry;
      int epoch;
      longint source_idles;
      int inserted;
      int removed;
      int debt;
      longint trigger;
      bit jump;
      epoch = chk_epoch[slot];
      entry = rec_at(slot, epoch, index);
      jump = 1'b0;
      if (chk_started[slot] && index == chk_expect[slot]) begin
        if (chk_corrupt_pending[slot]) begin
          fail($sformatf("slot %0d: corrupt block inside a running stream before index %0d", slot, index));
        end
      end else if (index >= chk_expect[slot] && (chk_gap[slot] || !chk_started[slot])) begin
        jump = 1'b1;
        if (int'(entry.row) <= chk_stale_row[slot]) begin
          fail($sformatf("slot %0d: stale block after restart, row %0d not after row %0d", slot,
                         int'(entry.row), chk_stale_row[slot]));
        end
      end else if (index < chk_expect[slot]) begin
        fail($sformatf("slot %0d: block index %0d duplicated or out of order, expected %0d", slot, index,
                       chk_expect[slot]));
      end else begin
        fail($sformatf("slot %0d: blocks %0d to %0d lost", slot, chk_expect[slot], index - 1));
        jump = 1'b1;
      end
      chk_corrupt_pending[slot] = 1'b0;
      if (jump) begin
        chk_started[slot] = 1'b1;
        chk_jumps[slot]++;
        chk_matched_at_jump[slot] = chk_matched[slot];
        chk_seg_start[slot] = index;
        chk_seg_base[slot] = longint'(entry.pos) - index;
        chk_seg_marks[slot] = int'(entry.marks);
        chk_seg_idles[slot] = 0;
        chk_seg_regen[slot] = 0;
        chk_debt_min[slot] = 0;
        chk_debt_max[slot] = 0;
        chk_debt_reported[slot] = 1'b0;
        chk_inserted[slot] = 0;
        chk_trigger_pos[slot] = longint'(entry.pos) - 8;
      end else begin
        source_idles = (longint'(entry.pos) - index) - chk_seg_base[slot];
        inserted = chk_seg_idles[slot] - int'(source_idles);
        removed = int'(entry.marks) - chk_seg_marks[slot];
        debt = removed - chk_seg_regen[slot] - inserted;

        // Insertion spacing, 40G only
        // Each idle inserted since the last matched block follows one of the source idles between
        // the two, and every idle that causes an insertion is at least 8 source blocks after the
        // previous one. Placing each at the earliest idle that qualifies shows whether any order fits.
        if (slot < 8 && rx_octet_40g[slot / 4]) begin
          for (int n = chk_inserted[slot]; n < inserted; n++) begin
            trigger = chk_trigger_pos[slot] + 8;
            if (trigger <= chk_last_pos[slot]) trigger = chk_last_pos[slot] + 1;
            if (trigger >= longint'(entry.pos)) begin
              fail($sformatf("slot %0d: two inserted idles less than 8 source blocks apart before index %0d", slot,
                             index));
              chk_trigger_pos[slot] = longint'(entry.pos) - 1;
              break;
            end
            chk_trigger_pos[slot] = trigger;
          end
        end
        chk_inserted[slot] = inserted;
        if (debt < chk_debt_min[slot]) chk_debt_min[slot] = debt;
        if (debt > chk_debt_max[slot]) chk_debt_max[slot] = debt;
        if (inserted < 0 && !chk_debt_reported[slot]) begin
          fail($sformatf("slot %0d: %0d source idles missing before index %0d", slot, -inserted, index));
          chk_debt_reported[slot] = 1'b1;
        end
        if (chk_debt_max[slot] - chk_debt_min[slot] > slot_bound(slot) && !chk_debt_reported[slot]) begin
          fail($sformatf("slot %0d: idle debt out of range at index %0d (removed %0d, regenerated %0d, inserted %0d)",
                         slot, index, removed, chk_seg_regen[slot], inserted));
          chk_debt_reported[slot] = 1'b1;
        end
      end
      if (latency_check[slot]) begin
        check_latency(slot, entry);
      end
      chk_expect[slot] = index + 1;
      chk_last_index[slot] = index;
      chk_last_pos[slot] = longint'(entry.pos);
      chk_idles_since[slot] = 0;
      chk_matched[slot]++;
      chk_last_time[slot] = $realtime;
    endfunction

    function void check_latency(int slot, record_t entry);
      real last_bit;
      real latency;
      real bound;
      int row;
      row = int'(entry.row);
      last_bit = 0.0;
      for (int f = 0; f < 20; f++) begin
        if (slot_lanes[slot][f]) begin
          if (row_end_row[f][row % ROW_RING] != row) begin
            fail($sformatf("slot %0d: no arrival time for row %0d on flat lane %0d", slot, row, f));
            return;
          end
          if (row_end[f][row % ROW_RING] > last_bit) last_bit = row_end[f][row % ROW_RING];
        end
      end
      latency = ($realtime - core_period / 2.0) - last_bit;
      bound = 6.0 * rx_period + 19.0 * core_period;
      if (latency > latency_max[slot]) latency_max[slot] = latency;
      if (latency > bound + 0.001) begin
        fail($sformatf("slot %0d: row %0d left %0.3f ns after its last bit, bound %0.3f ns", slot, row, latency,
                       bound));
      end
      check_cycles(slot, entry, last_bit);
    endfunction

    // Core cycles from the row's last block in a partition output register to
    // this block in its host register. That partition cycle is the third
    // core_clk edge after the rx_clk edge that writes the block into its lane
    // FIFO, five rx_clk cycles after the edge that sampled its last bit. A row
    // whose write edge lies within 2 ps of a core_clk edge is left out, because
    // the simulator then decides the order of the two.
    function void check_cycles(int slot, record_t entry, real last_bit);
      real position;
      real row_edge;
      int block;
      int cycles;
      bit events [4];
      if (int'(entry.row) != row_now[slot]) begin
        row_now[slot] = int'(entry.row);
        count_bank_waits(slot, int'(entry.row));
        row_inserted[slot] = last_inserted[slot];
        row_regen[slot] = chk_seg_regen[slot];
      end
      last_inserted[slot] = chk_inserted[slot];
      events[0] = chk_inserted[slot] > row_inserted[slot];
      events[1] = chk_seg_regen[slot] > row_regen[slot];
      events[2] = script_idle(int'(entry.row) - 1, 7) && script_idle(int'(entry.row) - 1, 0);
      events[3] = script_idle(int'(entry.row), 6) && script_idle(int'(entry.row), 0);
      position = (last_bit + 5.0 * rx_period) / core_period + 0.5;
      if (position - $floor(position) < 0.002 / core_period || $ceil(position) - position < 0.002 / core_period) begin
        cycles_skipped[slot]++;
        return;
      end
      row_edge = ($floor(position) + 2.5) * core_period;
      cycles = $rtoi((arrival_time - row_edge) / core_period + 0.5);
      block = (slot < 8 && rx_octet_40g[slot / 4]) ? int'(entry.pos % 8) : int'(entry.pos % 2);
      if (cycles_rows[slot][block] == 0 || cycles < cycles_min[slot][block]) cycles_min[slot][block] = cycles;
      if (cycles_rows[slot][block] == 0 || cycles > cycles_max[slot][block]) cycles_max[slot][block] = cycles;
      cycles_rows[slot][block]++;
      for (int e = 0; e < 4; e++) begin
        if (events[e] && block == 7) event_rows[slot][e]++;
        if (events[e] && cycles > event_max[slot][e]) event_max[slot][e] = cycles;
      end
      if (cycles > LATENCY_CYCLES) begin
        fail($sformatf("slot %0d: block %0d of row %0d on its host lane %0d core cycles after the partitions, bound %0d",
                       slot, block, int'(entry.row), cycles, LATENCY_CYCLES));
      end
    endfunction

    // BANK CONTENTION
    // The bench cannot see the banks, so it finds every write that waits from the arrival times.
    // Two lanes of one bank whose blocks enter their lane FIFOs between the same two core_clk edges
    // reach the bank in the same cycle, and a write within 2 ps of an edge is taken as possibly
    // either side. A row is read from its banks 6 to 10 cycles after its last FIFO write, so a
    // block that enters the FIFO of one of those banks 2 to 9 cycles after that write may wait
    // behind a read.
    function real fifo_write_time(int f, int row);
      if (row_end_row[f][row % ROW_RING] != row) return -1.0;
      return row_end[f][row % ROW_RING] + 5.0 * rx_period;
    endfunction

    function bit same_write_cycle(real first, real second);
      real position [2];
      bit tie;
      if (first < 0.0 || second < 0.0 || first - second >= core_period || second - first >= core_period) return 1'b0;
      position[0] = first / core_period + 0.5;
      position[1] = second / core_period + 0.5;
      tie = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (position[k] - $floor(position[k]) < 0.002 / core_period) tie = 1'b1;
        if ($ceil(position[k]) - position[k] < 0.002 / core_period) tie = 1'b1;
      end
      return tie || $floor(position[0]) == $floor(position[1]);
    endfunction

    function void count_bank_waits(int slot, int row);
      logic [19:0] measured;
      real row_write;
      real own;
      real other;
      real since_row;
      bit wait_seen;
      measured = '0;
      for (int s = 0; s < 10; s++) begin
        if (latency_check[s]) measured |= slot_lanes[s];
      end
      row_write = 0.0;
      for (int f = 0; f < 20; f++) begin
        if (slot_lanes[slot][f] && fifo_write_time(f, row) > row_write) row_write = fifo_write_time(f, row);
      end
      wait_seen = 1'b0;
      for (int f = 0; f < 20; f++) begin
        if (!measured[f]) continue;

        // Write against write, each pair of blocks once
        own = fifo_write_time(f, row);
        for (int g = 4 * (f / 4); g < 4 * (f / 4) + 4; g++) begin
          if (g == f || !measured[g]) continue;
          for (int r = row - 1; r <= row; r++) begin
            if (r == row && g < f) continue;
            other = fifo_write_time(g, r);
            if (same_write_cycle(own, other)) wait_seen = 1'b1;
          end
        end

        // Write against the reads of this row
        if ((slot_lanes[slot] & (20'hF << (4 * (f / 4)))) != '0) begin
          since_row = fifo_write_time(f, row + 1) - row_write;
          if (since_row > 2.0 * core_period && since_row < 9.0 * core_period) wait_seen = 1'b1;
        end
      end
      if (wait_seen) bank_waits[slot]++;
    endfunction

    function void reset_cycles(int slot);
      cycles_skipped[slot] = 0;
      bank_waits[slot] = 0;
      for (int b = 0; b < 8; b++) cycles_rows[slot][b] = 0;
      row_now[slot] = -1;
      last_inserted[slot] = 0;
      for (int e = 0; e < 4; e++) begin
        event_rows[slot][e] = 0;
        event_max[slot][e] = 0;
      end
    endfunction

    // Rows of a 40G stream measured behind each event, counted at their last block.
    function void report_events(int slot, int needed [4]);
      for (int e = 0; e < 4; e++) begin
        note($sformatf("40G stream %0d: %0d rows %s, every block at most %0d core cycles after the partitions",
                       slot, event_rows[slot][e], EVENT_NAMES[e], event_max[slot][e]));
        if (event_rows[slot][e] < needed[e]) begin
          fail($sformatf("40G stream %0d: %0d rows %s measured, %0d needed", slot, event_rows[slot][e], EVENT_NAMES[e],
                         needed[e]));
        end
      end
    endfunction

    // Every block of the row must have been measured often enough.
    function void report_cycles(int slot, int blocks, string what);
      for (int b = 0; b < blocks; b++) begin
        if (cycles_rows[slot][b] < 20) begin
          fail($sformatf("%s stream %0d: block %0d of a row measured in %0d rows only", what, slot, b,
                         cycles_rows[slot][b]));
        end else begin
          note($sformatf("%s stream %0d: block %0d of a row on its host lane %0d to %0d core cycles after the partitions (%0d rows)",
                         what, slot, b, cycles_min[slot][b], cycles_max[slot][b], cycles_rows[slot][b]));
        end
      end
      note($sformatf("%s stream %0d: %0d blocks left out at a tie of clock edges", what, slot, cycles_skipped[slot]));
      if (bank_waits[slot] != 0) begin
        fail($sformatf("%s stream %0d: %0d measured rows with a write wait in a deskew bank", what, slot,
                       bank_waits[slot]));
      end else begin
        note($sformatf("%s stream %0d: no measured row with a write wait in a deskew bank", what, slot));
      end
    endfunction

    // REPLAY
    bit     replay = 1'b0;
    block_t replay_expected [10][REPLAY_DEPTH];
    int     replay_count [10];
    int     replay_index [10];

    // The first block of each stream may differ in payload bits 0 to 57.
    function void check_replay(int slot, block_t blk);
      block_t expected;
      if (is_idle(blk)) return;
      if (replay_index[slot] < replay_count[slot]) begin
        expected = replay_expected[slot][replay_index[slot]];
        if (replay_index[slot] == 0 ? {blk[65:60], blk[1:0]} != {expected[65:60], expected[1:0]} : blk != expected) begin
          fail($sformatf("slot %0d: block %0d is %h, expected %h", slot, replay_index[slot], blk, expected));
        end
      end
      replay_index[slot]++;
      chk_matched[slot]++;
      chk_last_time[slot] = $realtime;
    endfunction

    // A descrambled block of the slot's stream.
    function void check_block(int slot, block_t blk);
      int epoch;
      int index;
      int other_slot;
      int other_epoch;
      bit after_error;
      if (replay) begin
        check_replay(slot, blk);
        return;
      end
      epoch = chk_epoch[slot];
      if (is_idle(blk)) begin
        chk_after_error[slot] = 1'b0;
        chk_seg_idles[slot]++;
        chk_idles_since[slot]++;
        return;
      end
      if (blk[0] == blk[1]) begin
        check_bad_header(slot, blk);
        return;
      end
      after_error = chk_after_error[slot];
      chk_after_error[slot] = 1'b0;
      index = int'(blk[59:36]);
      other_slot = int'(blk[65:62]);
      other_epoch = int'(blk[61:60]);
      if (other_slot == slot && other_epoch == epoch && rec_held(slot, epoch, index)
          && rec_at(slot, epoch, index).blk == blk) begin
        accept_block(slot, index);
        return;
      end
      if (other_slot < 10 && rec_held(other_slot, other_epoch, index)
          && rec_at(other_slot, other_epoch, index).blk == blk) begin
        fail($sformatf("slot %0d: stale or misrouted block (slot %0d epoch %0d index %0d)", slot, other_slot,
                       other_epoch, index));
        return;
      end
      if (chk_line_errors[slot] && after_error) begin
        line_error_blocks[slot]++;
        return;
      end
      if ((chk_gap[slot] || !chk_started[slot]) && !chk_corrupt_pending[slot]) begin
        chk_corrupt_pending[slot] = 1'b1;
        return;
      end
      fail($sformatf("slot %0d: unknown block %h after index %0d", slot, blk, chk_last_index[slot]));
    endfunction

    // A block with an invalid sync header is legal only while the bench sends
    // bad headers on a lane of the stream. Its payload is still checked where
    // it is a source block, and filler that the bench sent is let through.
    function void check_bad_header(int slot, block_t blk);
      block_t restored;
      int index;
      int epoch;
      if (!chk_line_errors[slot]) begin
        fail($sformatf("slot %0d: invalid sync header in %h after index %0d", slot, blk, chk_last_index[slot]));
        return;
      end
      chk_after_error[slot] = 1'b1;
      epoch = chk_epoch[slot];
      index = int'(blk[59:36]);
      restored = {blk[65:2], SYNC_CONTROL};
      if (is_idle(restored)) begin
        chk_seg_idles[slot]++;
        chk_idles_since[slot]++;
        return;
      end
      if (int'(blk[65:62]) == slot && int'(blk[61:60]) == epoch && rec_held(slot, epoch, index)
          && rec_at(slot, epoch, index).blk[65:2] == blk[65:2]) begin
        accept_block(slot, index);
        return;
      end
      line_error_blocks[slot]++;
    endfunction

    function void send_bad_headers(int flat, bit on);
      logic [9:0] slots;
      lane_header_bad[flat] = on;
      slots = slots_of(flat_mask(flat));
      for (int s = 0; s < 10; s++) begin
        if (slots[s] && on) chk_line_errors[s] = 1'b1;
      end
    endfunction

    function block_t descramble_block(int slot, block_t blk);
      logic [121:0] result;
      result = descramble(rx_scrambler[slot], blk[65:2]);
      rx_scrambler[slot] = result[121:64];
      return {result[63:0], blk[1:0]};
    endfunction

    // {valid, lane} of a 40GBASE-R marker. As with MLG markers, the BIP bytes
    // play no part in recognition.
    function logic [2:0] am40_lane(block_t blk);
      for (int i = 0; i < 4; i++) begin
        if (blk[1:0] == SYNC_CONTROL && blk[9:2] == AM40_BYTES[i][0] && blk[17:10] == AM40_BYTES[i][1]
            && blk[25:18] == AM40_BYTES[i][2] && blk[41:34] == ~AM40_BYTES[i][0]
            && blk[49:42] == ~AM40_BYTES[i][1] && blk[57:50] == ~AM40_BYTES[i][2]) begin
          return {1'b1, 2'(i)};
        end
      end
      return 3'b000;
    endfunction

    function void receive_10g(int h, block_t blk);
      logic [5:0] mlg;
      mlg = marker_lane(blk);
      if (mlg[5]) begin
        fail($sformatf("host lane %0d: MLG marker of lane %0d delivered", h, mlg[4:0]));
        return;
      end
      if (am40_lane(blk) != 3'b000) begin
        fail($sformatf("host lane %0d: 40GBASE-R marker on a 10G lane", h));
        return;
      end
      check_block(h, descramble_block(h, blk));
    endfunction

    function void receive_40g_block(int m, int h, block_t blk);
      logic [2:0] am;
      int turn;
      turn = h - 4 * m;
      am = am40_lane(blk);
      if (am[2]) begin
        if (int'(am[1:0]) != turn) begin
          fail($sformatf("host lane %0d: 40GBASE-R marker of PCS lane %0d", h, am[1:0]));
        end
        if (rx40_marker_seen[m] != turn) begin
          fail($sformatf("host lane %0d: 40GBASE-R marker row not on four consecutive positions", h));
        end
        rx40_marker_seen[m] = (turn == 3) ? 0 : turn + 1;
        if (turn == 3) begin
          rx40_aligned[m] = 1'b1;
        end
        if (blk[65:58] != ~blk[33:26]) begin
          fail($sformatf("host lane %0d: 40GBASE-R marker %h with ~BIP3 not the complement of BIP3", h, blk));
        end
        if (rx40_bip_valid[h]) begin
          rx40_bip_checked[h]++;
          if (blk[33:26] != rx40_bip[h]) begin
            fail($sformatf("host lane %0d: 40GBASE-R BIP %h, expected %h", h, blk[33:26], rx40_bip[h]));
          end
          if (rx40_since_marker[h] != AM40_LANE_SPACING) begin
            fail($sformatf("host lane %0d: 40GBASE-R markers %0d blocks apart", h, rx40_since_marker[h]));
          end
        end
        rx40_bip_valid[h] = 1'b1;
        rx40_bip[h] = bip3_step(8'h00, blk);
        rx40_since_marker[h] = 1;
        chk_seg_regen[4 * m]++;
        return;
      end
      if (rx40_marker_seen[m] != 0) begin
        fail($sformatf("host lane %0d: 40GBASE-R marker row broken by a data block", h));
        rx40_marker_seen[m] = 0;
      end
      if (!rx40_aligned[m]) begin
        fail($sformatf("host lane %0d: 40G block %h before the first marker row", h, blk));
        rx40_aligned[m] = 1'b1;
      end
      if (rx40_bip_valid[h] && rx40_since_marker[h] == AM40_LANE_SPACING) begin
        fail($sformatf("host lane %0d: no 40GBASE-R marker %0d blocks after the last", h, AM40_LANE_SPACING));
      end
      rx40_bip[h] = bip3_step(rx40_bip[h], blk);
      rx40_since_marker[h]++;
      if (marker_lane(blk) >= 6'h20) begin
        fail($sformatf("host lane %0d: MLG marker delivered", h));
        return;
      end
      check_block(4 * m, descramble_block(4 * m, blk));
    endfunction

    // Aggregate order is restored by taking host lanes 4m..4m+3 in turn.
    function void drain_40g(int m);
      int h;
      forever begin
        h = 4 * m + rx40_turn[m];
        if (rx40_head[h] >= rx40_count[h]) begin
          return;
        end
        rx40_head[h]++;
        arrival_time = rx40_time[h][(rx40_head[h] - 1) % HOST_RING];
        receive_40g_block(m, h, rx40_ring[h][(rx40_head[h] - 1) % HOST_RING]);
        rx40_turn[m] = (rx40_turn[m] + 1) % 4;
      end
    endfunction

    function void receive(int h, block_t blk);
      logic [2:0] am;
      host_blocks[h]++;
      arrival_time = $realtime - core_period / 2.0;
      credit_out[h]--;
      if (credit_out[h] < 0) begin
        fail($sformatf("host lane %0d: block sent without a credit", h));
        credit_out[h] = 0;
      end
      if (!host_enabled_expect[h] && cycle > host_disabled_since[h] + 16) begin
        fail($sformatf("host lane %0d: block sent while HOST_ENABLE is clear", h));
      end
      if (first_since_reset[h]) begin
        first_since_reset[h] = 1'b0;
        if (!replay && !host_grace[h] && cycle >= host_grace_until[h] && (h >= 8 || !rx_octet_40g[h / 4])) begin
          check_first_block(h, blk);
        end
      end
      // Blocks of the old mode still in flight after a CONTROL write are not
      // checked. The new mode's first 40GBASE-R marker row can come out inside
      // that window, so it ends the window for the octet.
      if (host_grace[h] || cycle < host_grace_until[h]) begin
        am = am40_lane(blk);
        if (h >= 8 || !rx_octet_40g[h / 4] || !am[2]) begin
          return;
        end
        end_grace(h / 4);
      end
      if (h < 8 && rx_octet_40g[h / 4]) begin
        if (!ring_overflow($sformatf("host lane %0d", h), rx40_count[h] - rx40_head[h], HOST_RING)) begin
          rx40_ring[h][rx40_count[h] % HOST_RING] = blk;
          rx40_time[h][rx40_count[h] % HOST_RING] = arrival_time;
          rx40_count[h]++;
        end
        drain_40g(h / 4);
      end else begin
        receive_10g(h, blk);
      end
    endfunction

    // Both scramblers of a stream unit leave a core reset at zero, so the
    // output scrambler undoes exactly what the descrambler's zero start did to
    // the first block. That block therefore leaves its host lane as it was sent
    // on logical lane 2h, in the row after a marker row.
    function void check_first_block(int h, block_t blk);
      int flat;
      int entry;
      flat = logical_to_flat[2 * h];
      for (int k = 1; k <= LANE_RING && k <= lane_count[flat]; k++) begin
        entry = (lane_count[flat] - k) % LANE_RING;
        if (lane_ring_row[flat][entry] % spacing_blocks == 1 && lane_ring[flat][entry] == blk) return;
      end
      fail($sformatf("host lane %0d: first block %h after a core reset is not a block sent after a marker row", h,
                     blk));
    endfunction

    function void end_grace(int m);
      grace_ended[m] = 1'b1;
      for (int h = 4 * m; h < 4 * m + 4; h++) begin
        host_grace[h] = 1'b0;
        host_grace_until[h] = 0;
      end
    endfunction

    // Source blocks delivered on a slot so far: up to the last matched block,
    // plus the idles after it that can only be source idles.
    function longint source_count(int slot);
      record_t entry;
      longint following;
      int epoch;
      epoch = chk_epoch[slot];
      if (chk_last_index[slot] < 0) begin
        return 0;
      end
      if (!rec_held(slot, epoch, chk_last_index[slot])) begin
        void'(ring_overflow($sformatf("record (slot %0d)", slot), RECORD_RING, RECORD_RING));
        return 0;
      end
      entry = rec_at(slot, epoch, chk_last_index[slot]);
      if (chk_last_index[slot] + 1 < rec_count[slot][epoch]) begin
        following = longint'(rec_at(slot, epoch, chk_last_index[slot] + 1).pos) - longint'(entry.pos) - 1;
      end else begin
        following = chk_idles_since[slot];
      end
      return longint'(entry.pos) + 1 + ((chk_idles_since[slot] < following) ? chk_idles_since[slot] : following);
    endfunction

    // EVENTS
    function logic [9:0] live_slots();
      logic [9:0] slots;
      slots = '0;
      for (int s = 0; s < 10; s++) begin
        if (s >= 8 || !rx_octet_40g[s / 4] || s % 4 == 0) begin
          slots[s] = host_enabled_expect[s] || (s < 8 && rx_octet_40g[s / 4]);
        end
      end
      return slots;
    endfunction

    // Slots whose streams use any of the given flat lanes.
    function logic [9:0] slots_of(logic [19:0] flats);
      logic [9:0] slots;
      int l;
      slots = '0;
      for (int f = 0; f < 20; f++) begin
        if (flats[f]) begin
          l = flat_to_logical[f];
          if (l < 16 && rx_octet_40g[l / 8]) begin
            slots[4 * (l / 8)] = 1'b1;
          end else begin
            slots[l / 2] = 1'b1;
          end
        end
      end
      return slots;
    endfunction

    function logic [19:0] lanes_of_slot(int slot);
      logic [19:0] flats;
      flats = '0;
      if (slot < 8 && rx_octet_40g[slot / 4]) begin
        for (int l = 8 * (slot / 4); l < 8 * (slot / 4) + 8; l++) flats[logical_to_flat[l]] = 1'b1;
      end else begin
        flats[logical_to_flat[2 * slot]] = 1'b1;
        flats[logical_to_flat[2 * slot + 1]] = 1'b1;
      end
      return flats;
    endfunction

    // Restarts become legal for these slots, and blocks from rows up to the
    // lanes' current rows become stale.
    function void open_gap(logic [9:0] slots, logic [19:0] stale_lanes);
      int row;
      for (int s = 0; s < 10; s++) begin
        if (slots[s]) begin
          chk_gap[s] = 1'b1;
          row = max_row_of(stale_lanes & lanes_of_slot(s));
          if (row > chk_stale_row[s]) chk_stale_row[s] = row;
        end
      end
    endfunction

    function void close_gap(logic [9:0] slots);
      for (int s = 0; s < 10; s++) begin
        if (slots[s]) begin
          chk_gap[s] = 1'b0;
          chk_line_errors[s] = 1'b0;
        end
      end
    endfunction

    function void snapshot_jumps(output int jumps [10]);
      for (int s = 0; s < 10; s++) jumps[s] = chk_jumps[s];
    endfunction

    function void set_host_enable(logic [9:0] enables);
      for (int h = 0; h < 10; h++) begin
        if (host_enabled_expect[h] && !enables[h]) host_disabled_since[h] = cycle;
        host_enabled_expect[h] = enables[h];
      end
    endfunction

    // SETUP
    function void identity_lanes();
      for (int l = 0; l < 20; l++) logical_to_flat[l] = l;
    endfunction

    function void shuffle_lanes();
      int j;
      int t;
      identity_lanes();
      for (int i = 19; i > 0; i--) begin
        j = random_range(0, i);
        t = logical_to_flat[i];
        logical_to_flat[i] = logical_to_flat[j];
        logical_to_flat[j] = t;
      end
    endfunction

    function void swap_logical(int a, int b);
      int t;
      t = logical_to_flat[a];
      logical_to_flat[a] = logical_to_flat[b];
      logical_to_flat[b] = t;
    endfunction

    // Puts logical lane l on flat lane f, swapping with whatever held it.
    function void place(int l, int f);
      for (int k = 0; k < 20; k++) begin
        if (logical_to_flat[k] == f) begin
          swap_logical(k, l);
          return;
        end
      end
    endfunction

    // Logical lanes 2s and 2s+1 on flat lanes a and b, both with the smaller
    // of the two skews, so that the extreme skews stay.
    function void pair_lanes(int slot, int a, int b);
      int skew;
      skew = (skew_bits[a] < skew_bits[b]) ? skew_bits[a] : skew_bits[b];
      skew_bits[a] = skew;
      skew_bits[b] = skew;
      place(2 * slot, a);
      place(2 * slot + 1, b);
    endfunction

    function void random_skews(int max_bits);
      for (int f = 0; f < 20; f++) skew_bits[f] = random_range(0, max_bits);
      skew_bits[random_range(0, 9)] = 0;
      skew_bits[random_range(10, 19)] = max_bits;
    endfunction

    function void defaults();
      identity_lanes();
      for (int f = 0; f < 20; f++) begin
        skew_bits[f] = 0;
        lane_header_bad[f] = 1'b0;
        lane_delay[f] = 0;
        lane_skip[f] = 0;
        lane_bip_flip[f] = 0;
        lane_wrong_marker[f] = 0;
        header_flips[f] = 2'b00;
        bip_expected[f] = 0;
        lane_last_row[f] = -1;
        lane_head[f] = 0;
        lane_count[f] = 0;
        for (int r = 0; r < ROW_RING; r++) row_end_row[f][r] = -1;
      end
      for (int p = 0; p < 4; p++) rx_phase[p] = 0.1 + 0.77 * p;
      for (int m = 0; m < 2; m++) begin
        tx_octet_40g[m] = 1'b0;
        rx_octet_40g[m] = 1'b0;
        tx_switch_row[m] = -1;
        reset_rx40(m);
      end
      for (int s = 0; s < 10; s++) begin
        src_epoch[s] = 0;
        for (int e = 0; e < 4; e++) rec_count[s][e] = 0;
        chk_jumps[s] = 0;
        chk_matched[s] = 0;
        line_error_blocks[s] = 0;
        reset_checker(s, 0);
        latency_check[s] = 1'b0;
        latency_max[s] = 0.0;
        credit_period[s] = 5;
        credit_window[s] = 16;
        credit_out[s] = 0;
        credit_wait[s] = 0;
        credit_burst[s] = 0;
        credit_grant[s] = 0;
        host_grace[s] = 1'b0;
        host_grace_until[s] = 0;
        host_enabled_expect[s] = 1'b1;
        host_disabled_since[s] = 0;
        first_since_reset[s] = 1'b1;
        host_blocks[s] = 0;
        rx40_bip_checked[s] = 0;
        chk_last_time[s] = 0.0;
      end
    endfunction

    function real random_phase();
      return real'(random_range(0, int'(rx_period * 1000.0) - 1)) / 1000.0;
    endfunction

    function void random_phases();
      for (int p = 0; p < 4; p++) rx_phase[p] = random_phase();
    endfunction

    function logic [19:0] flat_mask(int f);
      return 20'(1) << f;
    endfunction


  endclass

endpackage

module callisto_mlg_tb;
  import mlg_pkg::*;
  import callisto_mlg_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_LANE_ENABLE  = 12'h008;
  localparam logic [11:0] REG_SPACING      = 12'h00C;
  localparam logic [11:0] REG_HOST_ENABLE  = 12'h010;
  localparam logic [11:0] REG_BLOCK_LOCK   = 12'h014;
  localparam logic [11:0] REG_MARKER_LOCK  = 12'h018;
  localparam logic [11:0] REG_ALIGNED      = 12'h01C;
  localparam logic [11:0] REG_ALIGN_LOSS   = 12'h020;
  localparam logic [11:0] REG_BUFFER_ERROR = 12'h024;
  localparam logic [11:0] REG_LANE_MAP     = 12'h040;
  localparam logic [11:0] REG_BIP_ERRORS   = 12'h100;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam real MIN_GBLOCKS_PER_S = 1.555;

  Bench bench = new();
  real  watchdog_ns = 100000.0;

  // PINS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_aresetn = 1'b0;
  logic [11:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b1;
  logic [11:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b1;
  logic        ctl_phase;
  logic [3:0]  rx_clk = '0;
  logic [3:0]  rx_rst_n = '0;
  logic [79:0] rx_data [4];
  logic [65:0] host_data [10];
  logic [9:0]  host_valid;
  logic [9:0]  host_credit = '0;
  logic        host_ready;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [10:0] scan_in = '0;
  logic [10:0] scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      rx_data[p] = '0;
    end
  end

  // DESIGN
  callisto_mlg dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .axi_aresetn  (axi_aresetn),
    .axi_awaddr   (axi_awaddr),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .ctl_phase    (ctl_phase),
    .rx_clk0      (rx_clk[0]),
    .rx_clk1      (rx_clk[1]),
    .rx_clk2      (rx_clk[2]),
    .rx_clk3      (rx_clk[3]),
    .rx_rst_n0    (rx_rst_n[0]),
    .rx_rst_n1    (rx_rst_n[1]),
    .rx_rst_n2    (rx_rst_n[2]),
    .rx_rst_n3    (rx_rst_n[3]),
    .rx_data0     (rx_data[0]),
    .rx_data1     (rx_data[1]),
    .rx_data2     (rx_data[2]),
    .rx_data3     (rx_data[3]),
    .host_data0   (host_data[0]),
    .host_data1   (host_data[1]),
    .host_data2   (host_data[2]),
    .host_data3   (host_data[3]),
    .host_data4   (host_data[4]),
    .host_data5   (host_data[5]),
    .host_data6   (host_data[6]),
    .host_data7   (host_data[7]),
    .host_data8   (host_data[8]),
    .host_data9   (host_data[9]),
    .host_valid0  (host_valid[0]),
    .host_valid1  (host_valid[1]),
    .host_valid2  (host_valid[2]),
    .host_valid3  (host_valid[3]),
    .host_valid4  (host_valid[4]),
    .host_valid5  (host_valid[5]),
    .host_valid6  (host_valid[6]),
    .host_valid7  (host_valid[7]),
    .host_valid8  (host_valid[8]),
    .host_valid9  (host_valid[9]),
    .host_credit0 (host_credit[0]),
    .host_credit1 (host_credit[1]),
    .host_credit2 (host_credit[2]),
    .host_credit3 (host_credit[3]),
    .host_credit4 (host_credit[4]),
    .host_credit5 (host_credit[5]),
    .host_credit6 (host_credit[6]),
    .host_credit7 (host_credit[7]),
    .host_credit8 (host_credit[8]),
    .host_credit9 (host_credit[9]),
    .host_ready   (host_ready),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // A hold keeps core_clk low for that long after its next falling edge,
  // while the rx clocks run on.
  real core_hold_ns = 0.0;

  task automatic core_clock();
    forever begin
      #(bench.core_period / 2.0);
      core_clk = ~core_clk;
      if (!core_clk && core_hold_ns > 0.0) begin
        #(core_hold_ns);
        core_hold_ns = 0.0;
      end
    end
  endtask

  // Edge times are computed from the start, so the rx period is exact on
  // average although each delay rounds to the picosecond.
  task automatic rx_clock(int partition);
    longint edges;
    edges = 0;
    #(bench.rx_phase[partition]);
    forever begin
      rx_clk[partition] = ~rx_clk[partition];
      edges++;
      #(bench.rx_phase[partition] + real'(edges) * bench.rx_period / 2.0 - $realtime);
    end
  endtask

  // Each word is driven on the falling edge, half a period before the design
  // samples it.
  bit tx_running = 1'b0;

  bit replay_running = 1'b0;
  int replay_lines = 0;
  int replay_position [4];
  logic [79:0] replay_words [0:4 * 8192 - 1];

  function automatic logic [79:0] replay_word(int partition);
    logic [79:0] word;
    word = (replay_position[partition] < replay_lines) ? replay_words[8192 * partition + replay_position[partition]] : '0;
    replay_position[partition]++;
    return word;
  endfunction

  always @(negedge rx_clk[0]) begin
    if (tx_running) rx_data[0] = bench.serialize(0, $realtime + bench.rx_period / 2.0);
    else if (replay_running) rx_data[0] = replay_word(0);
  end

  always @(negedge rx_clk[1]) begin
    if (tx_running) rx_data[1] = bench.serialize(1, $realtime + bench.rx_period / 2.0);
    else if (replay_running) rx_data[1] = replay_word(1);
  end

  always @(negedge rx_clk[2]) begin
    if (tx_running) rx_data[2] = bench.serialize(2, $realtime + bench.rx_period / 2.0);
    else if (replay_running) rx_data[2] = replay_word(2);
  end

  always @(negedge rx_clk[3]) begin
    if (tx_running) rx_data[3] = bench.serialize(3, $realtime + bench.rx_period / 2.0);
    else if (replay_running) rx_data[3] = replay_word(3);
  end

  // HOST SIDE PROCESS
  // Everything on the host side samples and drives at the falling edge of
  // core_clk, half a bench.cycle from the edges that the design uses.
  bit  monitor_on = 1'b0;
  bit  host_ready_last = 1'b0;
  int  axi_reset_cycles = 0;
  longint host_ready_rise_cycle = 0;

  task automatic host_side();
    forever begin
      @(negedge core_clk);
      bench.cycle++;
      if (monitor_on) begin
        if (host_ready_last && !host_ready) begin
          for (int h = 0; h < 10; h++) begin
            bench.credit_out[h] = 0;
            bench.credit_burst[h] = 0;
            bench.first_since_reset[h] = 1'b1;
          end
          bench.reset_rx40(0);
          bench.reset_rx40(1);
        end
        if (!host_ready_last && host_ready) begin
          host_ready_rise_cycle = bench.cycle;
          for (int h = 0; h < 10; h++) begin
            bench.credit_burst[h] = (bench.credit_period[h] > 0) ? bench.credit_window[h] : 0;
          end
        end
        for (int h = 0; h < 10; h++) begin
          if (host_valid[h] === 1'b1) begin
            if (!host_ready) begin
              bench.fail($sformatf("host lane %0d: block sent while host_ready is low", h));
            end
            bench.receive(h, host_data[h]);
          end
        end
        if (!axi_aresetn) begin
          axi_reset_cycles++;
          if (axi_reset_cycles > 6 && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
            bench.fail("AXI ready or valid output high during axi_aresetn");
          end
        end else begin
          axi_reset_cycles = 0;
        end
      end
      host_ready_last = host_ready;

      for (int h = 0; h < 10; h++) begin
        logic pulse;
        pulse = 1'b0;
        if (monitor_on && host_ready === 1'b1) begin
          if (bench.credit_grant[h] > 0) begin
            pulse = 1'b1;
            bench.credit_grant[h]--;
          end else if (bench.credit_period[h] > 0 && bench.credit_out[h] < bench.credit_window[h]) begin
            if (bench.credit_burst[h] > 0) begin
              pulse = 1'b1;
              bench.credit_burst[h]--;
            end else if (bench.credit_wait[h] <= 1) begin
              pulse = 1'b1;
              bench.credit_wait[h] = bench.credit_period[h];
            end else begin
              bench.credit_wait[h]--;
            end
          end
        end
        host_credit[h] = pulse;
        if (pulse) begin
          bench.credit_out[h]++;
        end
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // AXI4-LITE MASTER
  // At a falling edge in a bench.cycle with ctl_phase high, the outputs show the
  // values after the last ctl_clk edge, and inputs set now are sampled on the
  // next one.
  task automatic ctl_edge();
    do begin
      @(negedge core_clk);
    end while (ctl_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    ctl_edge();
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    forever begin
      ctl_edge();
      if (axi_awready && axi_wready) begin
        break;
      end
      if (axi_awready != axi_wready) begin
        bench.fail($sformatf("AXI awready %b and wready %b differ", axi_awready, axi_wready));
      end
    end
    ctl_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) begin
      ctl_edge();
    end
    resp = axi_bresp;
    ctl_edge();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    ctl_edge();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    forever begin
      ctl_edge();
      if (axi_arready) begin
        break;
      end
    end
    ctl_edge();
    axi_arvalid = 1'b0;
    while (!axi_rvalid) begin
      ctl_edge();
    end
    data = axi_rdata;
    resp = axi_rresp;
    ctl_edge();
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== want) begin
      bench.fail($sformatf("write of %h: bresp %b, expected %b", addr, resp, want));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] want = RESP_OKAY);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== want) begin
      bench.fail($sformatf("read of %h: rresp %b, expected %b", addr, resp, want));
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value) begin
      bench.fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
    end
  endtask

  // Waits until every slot has restarted since the snapshot and delivered a
  // few blocks in order.
  task automatic wait_restart(input logic [9:0] slots, input int jumps [10], input real timeout_ns, input string what);
    real deadline;
    bit done;
    deadline = $realtime + timeout_ns;
    forever begin
      done = 1'b1;
      for (int s = 0; s < 10; s++) begin
        if (slots[s] && (bench.chk_jumps[s] <= jumps[s] || bench.chk_matched[s] < bench.chk_matched_at_jump[s] + 8)) done = 1'b0;
      end
      if (done) break;
      if ($realtime > deadline) begin
        for (int s = 0; s < 10; s++) begin
          if (slots[s] && (bench.chk_jumps[s] <= jumps[s] || bench.chk_matched[s] < bench.chk_matched_at_jump[s] + 8)) begin
            bench.fail($sformatf("%s: slot %0d did not restart within %0.0f ns", what, s, timeout_ns));
          end
        end
        break;
      end
      wait_cycles(50);
    end
  endtask

  task automatic wait_started(input logic [9:0] slots, input real timeout_ns, input string what);
    int jumps [10];
    for (int s = 0; s < 10; s++) jumps[s] = bench.chk_started[s] ? bench.chk_jumps[s] : 0;
    wait_restart(slots, jumps, timeout_ns, what);
  endtask

  // Progress on every live slot over a stretch of traffic.
  task automatic check_flowing(input logic [9:0] slots, input real span_ns, input string what);
    longint matched_before [10];
    for (int s = 0; s < 10; s++) matched_before[s] = bench.chk_matched[s];
    #(span_ns);
    for (int s = 0; s < 10; s++) begin
      if (slots[s] && bench.chk_matched[s] < matched_before[s] + longint'(span_ns / 40.0)) begin
        bench.fail($sformatf("%s: slot %0d delivered %0d blocks in %0.0f ns", what, s, bench.chk_matched[s] - matched_before[s],
                       span_ns));
      end
    end
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    bench.open_gap(bench.live_slots(), '1);
    core_rst_n = 1'b0;
    wait_cycles(low_cycles);
    core_rst_n = 1'b1;
  endtask

  // The switch row is the next marker row that no lane has reached. The
  // register write must land after every lane has written 62 blocks past the
  // previous marker row, or that marker could start the octet in the new mode
  // on rows sent in the old one.
  task automatic switch_octet(input int m, input bit to_40g, input logic [31:0] control);
    int switch_row;
    int max_row;
    int min_row;
    int new_epoch;
    forever begin
      max_row = bench.max_row_of('1);
      min_row = bench.min_row_of('1);
      switch_row = ((max_row + 100) / bench.spacing_blocks + 1) * bench.spacing_blocks;
      if (min_row >= switch_row - bench.spacing_blocks + 80 && switch_row >= bench.next_row) break;
      wait_cycles(20);
    end
    bench.tx_switch_row[m] = switch_row;
    bench.tx_switch_to[m] = to_40g;
    for (int s = 4 * m; s < 4 * m + 4; s++) begin
      new_epoch = (bench.src_epoch[s] + 1) % 4;
      bench.rec_count[s][new_epoch] = 0;
      bench.reset_checker(s, new_epoch);
      bench.host_grace[s] = 1'b1;
    end
    bench.grace_ended[m] = 1'b0;
    bench.rx_octet_40g[m] = to_40g;
    bench.reset_rx40(m);
    for (int s = 4 * m; s < 4 * m + 4; s++) bench.slot_lanes[s] = bench.lanes_of_slot(s);
    reg_write(REG_CONTROL, control);
    for (int s = 4 * m; s < 4 * m + 4; s++) begin
      bench.host_grace[s] = 1'b0;
      if (!bench.grace_ended[m]) bench.host_grace_until[s] = bench.cycle + 16;
    end
    bench.note($sformatf("octet %0d switched to %s at row %0d", m, to_40g ? "40G" : "10G", switch_row));
  endtask

  task automatic start_bench();
    bench.start_transmitter();
    for (int s = 0; s < 10; s++) bench.slot_lanes[s] = bench.lanes_of_slot(s);
    fork
      core_clock();
      host_side();
    join_none
    tx_running = !bench.replay;
    for (int p = 0; p < 4; p++) begin
      automatic int partition = p;
      fork
        rx_clock(partition);
      join_none
    end
  endtask

  // All resets low for a while, then released together. Registers are set
  // right after, in the first ctl_clk cycles that accept a transfer.
  task automatic bring_up(input logic [31:0] spacing, input logic [31:0] control, input logic [31:0] lane_enable);
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rx_rst_n = '0;
    #(20.0 * bench.rx_period);
    monitor_on = 1'b1;
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    reg_write(REG_SPACING, spacing);
    if (control != 0) reg_write(REG_CONTROL, control);
    if (lane_enable != 32'hFFFFF) reg_write(REG_LANE_ENABLE, lane_enable);
    for (int m = 0; m < 2; m++) bench.rx_octet_40g[m] = bench.tx_octet_40g[m];
  endtask

  // END OF RUN
  task automatic finish_run();
    for (int s = 0; s < 10; s++) begin
      if (bench.chk_corrupt_pending[s]) begin
        bench.fail($sformatf("slot %0d: corrupt block at the end of the run", s));
      end
    end
    for (int s = 0; s < 10; s++) begin
      $display("slot %0d: %0d blocks matched, %0d restarts, %0d host blocks, 40G BIP checked %0d, %0d line errors", s,
               bench.chk_matched[s], bench.chk_jumps[s], bench.host_blocks[s], bench.rx40_bip_checked[s],
               bench.line_error_blocks[s]);
    end
    if (bench.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", bench.errors, bench.test_name);
    end
    $finish;
  endtask

  // RUNS
  task automatic start_watchdog(input real limit_ns);
    watchdog_ns = limit_ns;
    fork
      begin
        #(watchdog_ns);
        bench.fail($sformatf("watchdog: run %s did not finish in %0.0f ns", bench.test_name, watchdog_ns));
        finish_run();
      end
    join_none
  endtask

  task automatic check_lane_map(input string what);
    for (int f = 0; f < 20; f++) begin
      expect_reg(REG_LANE_MAP + 12'(4 * f), 32'h8000_0000 | 32'(bench.flat_to_logical[f]), what);
    end
  endtask

  task automatic check_bip_counts(input int expected [20], input string what);
    for (int f = 0; f < 20; f++) begin
      expect_reg(REG_BIP_ERRORS + 12'(4 * f), 32'(expected[f]), what);
    end
  endtask

  task automatic check_steady_status(input logic [31:0] aligned, input string what);
    expect_reg(REG_BLOCK_LOCK, 32'hFFFFF, what);
    expect_reg(REG_MARKER_LOCK, 32'hFFFFF, what);
    expect_reg(REG_ALIGNED, aligned, what);
    expect_reg(REG_ALIGN_LOSS, 32'h0, what);
    expect_reg(REG_BUFFER_ERROR, 32'h0, what);
  endtask

  task automatic wait_marker_lock(input logic [19:0] flats, input real timeout_ns, input string what);
    logic [31:0] data;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(REG_MARKER_LOCK, data);
      if ((data[19:0] & flats) == flats) break;
      if ($realtime > deadline) begin
        bench.fail($sformatf("%s: marker lock %h, lanes %h never locked", what, data[19:0], flats));
        break;
      end
      #(200.0);
    end
  endtask

  // Waits until every lane has put a given number of rows past 'row' on the wire.
  task automatic wait_rows_past(input int row);
    while (bench.min_row_of('1) < row) wait_cycles(20);
  endtask

  // THROUGHPUT (workload, inphase)
  task automatic run_throughput(input bit in_phase);
    string figure;
    longint count_start [10];
    real start_time;
    real rate;
    longint total;
    int no_errors [20];
    bench.spacing_blocks = 512;
    if (in_phase) begin
      figure = "inphase_gblocks_per_s";
      for (int p = 0; p < 4; p++) bench.rx_phase[p] = 0.4;
      // Halves of the lane map swapped, so that no lane keeps its own number.
      for (int l = 0; l < 20; l++) bench.logical_to_flat[l] = (l + 10) % 20;
    end else begin
      figure = "deskew_gblocks_per_s";
      bench.shuffle_lanes();
      bench.random_skews(3094);
      // With +overflow, streams 7 to 9 each on two lanes of one partition,
      // for the lane FIFO overflow. Their lanes cover every lane position of
      // a partition. The partition's own bench sets it.
      if ($test$plusargs("overflow")) begin
        bench.pair_lanes(9, 3, 4);
        bench.pair_lanes(8, 1, 2);
        bench.pair_lanes(7, 5, 6);
      end
      bench.random_phases();
    end

    // Run settings, for the run record
    bench.note($sformatf("rx_clk period %0.4f ns, %0.1f ppm from 322.265625 MHz against core_clk at %0.4f ns",
                         bench.rx_period, 1.0e6 * (bench.core_period / bench.rx_period / 0.322265625 - 1.0),
                         bench.core_period));
    for (int p = 0; p < 4; p++) bench.note($sformatf("rx_clk%0d first rising edge at %0.3f ns", p, bench.rx_phase[p]));
    for (int l = 0; l < 20; l++) begin
      automatic int flat = bench.logical_to_flat[l];
      bench.note($sformatf("logical lane %0d on flat lane %0d, skew %0d bits, %0.2f ns", l, flat, bench.skew_bits[flat],
                           bench.skew_bits[flat] * bench.rx_period / 16.0));
    end
    bench.note($sformatf("marker spacing %0d blocks", bench.spacing_blocks));
    start_watchdog(in_phase ? 40000.0 : 100000.0);
    start_bench();
    bring_up(8, 0, 32'hFFFFF);
    wait_started(10'h3FF, 20000.0, "start");
    bench.close_gap(10'h3FF);
    #(1000.0);

    start_time = $realtime;
    for (int s = 0; s < 10; s++) count_start[s] = bench.source_count(s);
    #(10500.0);
    total = 0;
    for (int s = 0; s < 10; s++) total += bench.source_count(s) - count_start[s];
    rate = real'(total) / ($realtime - start_time);
    $display("FIGURE %s %0.4f", figure, rate);
    bench.note($sformatf("%0d source blocks in %0.1f ns", total, $realtime - start_time));
    for (int s = 0; s < 10; s++) begin
      bench.note($sformatf("host lane %0d: %0d source blocks in the window, %0d blocks checked in order, %0d stream starts",
                           s, bench.source_count(s) - count_start[s], bench.chk_matched[s], bench.chk_jumps[s]));
    end
    if (rate < MIN_GBLOCKS_PER_S) begin
      bench.fail($sformatf("%s %0.4f below %0.3f", figure, rate, MIN_GBLOCKS_PER_S));
    end

    check_steady_status(32'h3FF, "steady");
    check_lane_map("steady");
    for (int f = 0; f < 20; f++) no_errors[f] = 0;
    check_bip_counts(no_errors, "steady");

    // The lane partition's own rules, after the figure.
    if (!in_phase) begin
      core_reset_on_marker(2, -2, "core reset as a marker arrives");
      core_reset_on_marker(2, 4, "core reset just after a marker");
      lane_recovery();
      header_bursts();
      if ($test$plusargs("overflow")) lane_overflow();
    end
  endtask

  // LANE PARTITION (workload)
  // A core reset drops every block that reached a lane before it ended, so a
  // lane maps a logical lane again only once a marker row has reached it since
  // the release. The reset is placed against a marker row on one flat lane.
  task automatic core_reset_on_marker(input int flat, input int offset, input string what);
    int spacing;
    int release_row [20];
    logic [31:0] data;
    spacing = bench.spacing_blocks;
    while (bench.lane_last_row[flat] % spacing != (offset + spacing) % spacing) wait_cycles(1);
    pulse_core_reset(150);
    for (int f = 0; f < 20; f++) release_row[f] = bench.lane_last_row[f];
    #(150.0);
    for (int f = 0; f < 20; f++) begin
      reg_read(REG_LANE_MAP + 12'(4 * f), data);
      if (data !== 32'h0 && bench.lane_last_row[f] / spacing == (release_row[f] - 3) / spacing) begin
        bench.fail($sformatf("%s: flat lane %0d maps %h with no marker since the reset", what, f, data));
      end
    end
  endtask

  // Every lane through a spacing change, its rx reset and a fresh lock. Until
  // the lanes lock again they receive altered rows: alternating bits, which
  // give a valid header at every boundary, then data without markers, and a
  // script of near-miss markers with a valid pair closer than one spacing.
  task automatic lane_recovery();
    int jumps [10];
    logic [9:0] live;
    logic [31:0] data;
    int start_row;
    int script_end;
    real block_ns;
    real released;
    real deadline;
    block_ns = bench.rx_period * 66.0 / 16.0;
    live = bench.live_slots();
    bench.open_gap(live, '1);

    // A new spacing drops marker lock on every lane and leaves block lock.
    reg_write(REG_SPACING, 32'd4);
    bench.spacing_blocks = 256;
    #(100.0);
    expect_reg(REG_MARKER_LOCK, 32'h0, "spacing changed");
    expect_reg(REG_BLOCK_LOCK, 32'hFFFFF, "spacing changed");

    // Rx resets, released once every lane is in the alternating rows
    start_row = bench.max_row_of('1) + 3;
    bench.alternate_from = start_row;
    bench.alternate_to = start_row + 170;
    bench.suppress_from = start_row;
    bench.suppress_to = 32'h7fff_ffff;
    bench.snapshot_jumps(jumps);
    rx_rst_n = '0;
    #(8.0 * bench.rx_period);
    while (bench.min_row_of('1) < start_row + 2) wait_cycles(4);
    rx_rst_n = '1;
    released = $realtime;
    bench.open_gap(live, '1);
    reg_read(REG_BLOCK_LOCK, data);
    if (data[19:0] != 0) bench.fail($sformatf("block lock %h right after the rx resets", data[19:0]));

    // Block lock takes 64 valid headers, even with no invalid one to slip on.
    while ($realtime < released + 60.0 * block_ns) begin
      reg_read(REG_BLOCK_LOCK, data);
      if (data[19:0] != 0) begin
        bench.fail($sformatf("block lock %h %0.0f ns after the rx resets, before 64 headers", data[19:0],
                             $realtime - released));
        break;
      end
    end
    if ($realtime < released + 64.0 * block_ns + 300.0) #(released + 64.0 * block_ns + 300.0 - $realtime);
    expect_reg(REG_BLOCK_LOCK, 32'hFFFFF, "64 valid headers after the rx resets");

    // Back to the sent boundary. A lane on another one sees invalid headers,
    // loses block lock and slips until it finds the sent one.
    while (bench.min_row_of('1) < start_row + 170 + 160) wait_cycles(20);
    deadline = $realtime + 15000.0;
    forever begin
      reg_read(REG_BLOCK_LOCK, data);
      if (data[19:0] == 20'hFFFFF) break;
      if ($realtime > deadline) begin
        bench.fail($sformatf("block lock %h after the alternating rows", data[19:0]));
        break;
      end
      #(200.0);
    end

    // Near-miss markers repeat one spacing later, and a valid pair is 37
    // blocks apart. None of it may give marker lock.
    bench.script_period = bench.spacing_blocks;
    bench.script_start = bench.max_row_of('1) + 4;
    script_end = bench.script_start + bench.script_period + NEAR_MARKERS;
    bench.suppress_to = script_end + 16;
    bench.note($sformatf("near-miss markers from row %0d, lanes hunting since row %0d", bench.script_start, start_row));
    while (bench.min_row_of('1) < script_end + 8) begin
      reg_read(REG_MARKER_LOCK, data);
      if (data[19:0] != 0) begin
        bench.fail($sformatf("marker lock %h from near-miss markers or a pair not one spacing apart", data[19:0]));
        break;
      end
      #(100.0);
    end
    expect_reg(REG_BLOCK_LOCK, 32'hFFFFF, "near-miss markers");

    // Markers again: every lane relocks at the new spacing and every stream restarts.
    wait_restart(live, jumps, 20000.0, "relock at spacing 256");
    bench.close_gap(live);
    check_flowing(live, 800.0, "relock at spacing 256");
    reg_write(REG_ALIGN_LOSS, 32'h3FF);
    check_steady_status(32'h3FF, "relock at spacing 256");
    check_lane_map("relock at spacing 256");
  endtask

  // Fifteen invalid headers keep block lock, which takes sixteen in a window
  // of 64 to lose. Bursts 96 blocks apart put one of them wholly inside a
  // window at any window phase. The inverted header bits show in the BIP of
  // the next marker, and the streams run on.
  task automatic header_bursts();
    logic [9:0] live;
    int marker;
    int first;
    live = bench.live_slots();
    marker = ((bench.max_row_of('1) + 8) / bench.spacing_blocks + 1) * bench.spacing_blocks;
    first = marker + 64;
    for (int f = 0; f < 20; f++) begin
      bench.header_flips[f] = 2'b00;
      bench.bip_expected[f] = 0;
    end
    bench.bad_from[0] = first;
    bench.bad_to[0] = first + 15;
    bench.bad_from[1] = first + 96;
    bench.bad_to[1] = first + 111;
    for (int s = 0; s < 10; s++) if (live[s]) bench.chk_line_errors[s] = 1'b1;
    while (bench.min_row_of('1) < first + 119) wait_cycles(20);
    expect_reg(REG_BLOCK_LOCK, 32'hFFFFF, "bursts of 15 invalid headers");
    expect_reg(REG_MARKER_LOCK, 32'hFFFFF, "bursts of 15 invalid headers");
    while (bench.min_row_of('1) < marker + bench.spacing_blocks + 4) wait_cycles(20);
    wait_cycles(20);
    bench.note($sformatf("invalid headers on rows %0d and %0d, BIP errors expected on %0d lanes", first, first + 96,
                         bench.bip_expected.sum()));
    check_bip_counts(bench.bip_expected, "after invalid headers");
    bench.close_gap(live);
    check_flowing(live, 500.0, "after invalid headers");
    check_steady_status(32'h3FF, "after invalid headers");
  endtask

  // Holds of core_clk longer than the lane FIFOs can cover. Streams 7 to 9
  // have both lanes in one partition with equal skew, so each of them loses
  // the same rows on both lanes, runs on in order past the gap and stays
  // aligned. Other streams lose different rows on each lane and are no longer
  // checked. The hold length varies, so that the overflow meets the FIFO at
  // different write positions.
  task automatic lane_overflow();
    int jumps [10];
    logic [31:0] data;
    logic [9:0] paired;
    paired = 10'h380;
    for (int s = 0; s < 10; s++) if (!paired[s]) bench.host_grace[s] = 1'b1;
    bench.open_gap(~paired, '1);
    reg_write(REG_ALIGN_LOSS, 32'h3FF);
    for (int k = 0; k < 6; k++) begin
      bench.snapshot_jumps(jumps);
      bench.open_gap(paired, '0);
      core_hold_ns = 130.0 + 9.0 * k;
      wait_cycles(1);
      wait_restart(paired, jumps, 3000.0, "lane FIFO overflow");
      bench.close_gap(paired);
      #(100.0 + 37.0 * k);
    end
    check_flowing(paired, 500.0, "after lane FIFO overflows");
    reg_read(REG_ALIGN_LOSS, data);
    if ((data[9:0] & paired) != 0) bench.fail($sformatf("ALIGN_LOSS %h after lane FIFO overflows", data[9:0]));
  endtask

  // 40G MODE
  // Waits until every host lane of the given octets has checked the given
  // number of regenerated markers against the BIP of the blocks before them.
  task automatic wait_am40_checked(input logic [1:0] octets, input int rows, input real timeout_ns,
                                   input string what);
    real deadline;
    bit done;
    deadline = $realtime + timeout_ns;
    forever begin
      done = 1'b1;
      for (int h = 0; h < 8; h++) begin
        if (octets[h / 4] && bench.rx40_bip_checked[h] < rows) done = 1'b0;
      end
      if (done) break;
      if ($realtime > deadline) begin
        for (int h = 0; h < 8; h++) begin
          if (octets[h / 4] && bench.rx40_bip_checked[h] < rows) begin
            bench.fail($sformatf("%s: host lane %0d checked %0d of %0d markers in %0.0f ns", what, h,
                                 bench.rx40_bip_checked[h], rows, timeout_ns));
          end
        end
        break;
      end
      wait_cycles(200);
    end
    bench.note($sformatf("%s: %0d BIP-checked markers on every host lane of octets %b", what, rows, octets));
  endtask

  // Logical lanes 3 and 11 lose block lock between the start row and the next
  // marker row, so both 40G streams stop and realign. The restart is not a
  // start: the host monitors keep their marker counts through the stop, and the
  // next row must come exactly 16384 blocks sent after the start row.
  task automatic realign_40g();
    int jumps [10];
    logic [19:0] flats;
    logic [9:0] affected;
    flats = bench.flat_mask(bench.logical_to_flat[3]) | bench.flat_mask(bench.logical_to_flat[11]);
    affected = bench.slots_of(flats);
    if (affected != 10'h011) bench.fail($sformatf("40G realignment: lanes 3 and 11 feed slots %b", affected));
    for (int h = 0; h < 8; h++) begin
      if (!bench.rx40_bip_valid[h] || bench.rx40_bip_checked[h] != 0) begin
        bench.fail($sformatf("40G realignment: host lane %0d is not between its first two marker rows", h));
      end
    end

    bench.open_gap(affected, flats);
    for (int f = 0; f < 20; f++) if (flats[f]) bench.send_bad_headers(f, 1'b1);
    #(1300.0);
    expect_reg(REG_ALIGNED, 32'h300, "40G realignment");
    for (int f = 0; f < 20; f++) if (flats[f]) bench.send_bad_headers(f, 1'b0);
    bench.open_gap(affected, flats);
    bench.snapshot_jumps(jumps);
    wait_restart(affected, jumps, 16000.0, "40G realignment");
    bench.close_gap(affected);
    expect_reg(REG_ALIGNED, 32'h311, "40G realignment");
    expect_reg(REG_ALIGN_LOSS, 32'(affected), "40G realignment");
    reg_write(REG_ALIGN_LOSS, 32'(affected));
    for (int h = 0; h < 8; h++) begin
      if (bench.rx40_bip_checked[h] != 0) begin
        bench.fail($sformatf("40G realignment: host lane %0d sent a marker row at the restart", h));
      end
    end
    bench.note($sformatf("40G realignment: host lane 0 restarted %0d blocks after its start row",
                         bench.rx40_since_marker[0]));
  endtask

  task automatic run_mode40g();
    logic [9:0] live;
    int no_errors [20];
    bench.spacing_blocks = 256;
    bench.shuffle_lanes();
    bench.random_skews(1500);
    bench.random_phases();
    bench.tx_octet_40g[0] = 1'b1;
    bench.tx_octet_40g[1] = 1'b1;
    start_watchdog(340000.0);
    start_bench();
    bring_up(4, 3, 32'hFFFFF);
    live = 10'b11_0001_0001;
    wait_started(live, 16000.0, "40G start");
    bench.close_gap(live);
    check_flowing(live, 800.0, "40G");

    // Host lanes 0 and 1 stall, so both blocks of a bench.cycle go to elastic pair 0.
    bench.credit_period[0] = 0;
    bench.credit_period[1] = 0;
    #(450.0);
    bench.credit_period[0] = 1;
    bench.credit_period[1] = 1;
    #(1200.0);
    bench.credit_period[0] = 5;
    bench.credit_period[1] = 5;
    check_flowing(live, 800.0, "40G after stall");
    expect_reg(REG_BUFFER_ERROR, 32'h0, "40G stall");
    expect_reg(REG_ALIGNED, 32'h311, "40G");
    expect_reg(REG_ALIGN_LOSS, 32'h0, "40G");

    // A marker row past a realignment on every host lane of both octets, then
    // a core reset between rows, which starts a fresh cadence with a marker
    // row. A row comes every 16384 blocks of a host lane, about 105 us.
    realign_40g();
    wait_am40_checked(2'b11, 1, 150000.0, "40G marker row after the restart");
    core_reset_case("core reset in 40G");
    wait_am40_checked(2'b11, 2, 150000.0, "40G marker row after the core reset");
    check_flowing(live, 800.0, "40G after two marker rows");
    expect_reg(REG_ALIGNED, 32'h311, "40G marker rows");
    expect_reg(REG_ALIGN_LOSS, 32'h0, "40G marker rows");
    expect_reg(REG_BUFFER_ERROR, 32'h0, "40G marker rows");
    for (int f = 0; f < 20; f++) no_errors[f] = 0;
    check_bip_counts(no_errors, "40G marker rows");

    // Octet 1 back to 10G while octet 0 and lanes 8, 9 run on.
    switch_octet(1, 1'b0, 32'h1);
    wait_started(10'h0F0, 12000.0, "octet 1 in 10G");
    bench.close_gap(10'h0F0);
    check_flowing(10'h3F1, 1500.0, "after octet 1 change");
    expect_reg(REG_ALIGNED, 32'h3F1, "after octet 1 change");
    expect_reg(REG_ALIGN_LOSS, 32'h0, "after octet 1 change");
    expect_reg(REG_BUFFER_ERROR, 32'h0, "after octet 1 change");
  endtask

  // RESETS
  task automatic check_host_ready_rise(input longint release_cycle, input string what);
    real deadline;
    deadline = $realtime + 100.0;
    while (!host_ready && $realtime < deadline) wait_cycles(1);
    if (!host_ready) begin
      bench.fail($sformatf("%s: host_ready did not rise", what));
    end else if (bench.cycle - release_cycle < 16 || bench.cycle - release_cycle > 21) begin
      bench.fail($sformatf("%s: host_ready rose %0d cycles after core_rst_n", what, bench.cycle - release_cycle));
    end
  endtask

  // The reset lands three blocks after a marker row on the given flat lane, so
  // that marker is still in that lane FIFO's storage when the FIFO is flushed.
  // Lanes that passed the marker row before the reset must not report it again
  // afterwards. A short reset, as short as the interface allows, ends long
  // before the lane FIFO flush handshake has gone round to the rx_clk side and
  // back, so each side must hold its request until answered.
  task automatic core_reset_case(input string what, input int aim_lane = 19, input bit short_reset = 1'b0);
    int jumps [10];
    logic [9:0] live;
    logic [19:0] marker_dropped;
    longint release_cycle;
    int phase;

    while (bench.lane_last_row[aim_lane] % bench.spacing_blocks != 3) wait_cycles(1);
    marker_dropped = '0;
    for (int f = 0; f < 20; f++) begin
      phase = bench.lane_last_row[f] % bench.spacing_blocks;
      marker_dropped[f] = phase >= 3 && phase <= bench.spacing_blocks - 64;
    end
    live = bench.live_slots();
    bench.snapshot_jumps(jumps);
    bench.open_gap(live, '1);
    core_rst_n = 1'b0;
    wait_cycles(4);

    // Registers stay reachable, status clears and lanes stay locked.
    if (!short_reset) begin
      if (host_ready !== 1'b0) bench.fail($sformatf("%s: host_ready high during core reset", what));
      expect_reg(REG_SPACING, 32'd4, what);
      expect_reg(REG_ALIGNED, 32'h0, what);
      expect_reg(REG_ALIGN_LOSS, 32'h0, what);
      expect_reg(REG_MARKER_LOCK, 32'hFFFFF, what);
      expect_reg(REG_LANE_MAP, 32'h0, what);
    end
    core_rst_n = 1'b1;
    release_cycle = bench.cycle;
    check_host_ready_rise(release_cycle, what);
    #(150.0);
    for (int f = 0; f < 20; f++) begin
      if (marker_dropped[f]) expect_reg(REG_LANE_MAP + 12'(4 * f), 32'h0, {what, ", marker from before the reset"});
    end
    wait_restart(live, jumps, 9000.0, what);
    bench.close_gap(live);
    expect_reg(REG_ALIGN_LOSS, 32'h0, what);
    check_credits_spent(what);
  endtask

  // A credit that the design lost, for example one in the first cycle of
  // host_ready, shows as a count that never drains once the host stops granting.
  task automatic check_credits_spent(input string what);
    int saved [10];
    for (int h = 0; h < 10; h++) begin
      saved[h] = bench.credit_period[h];
      bench.credit_period[h] = 0;
    end
    wait_cycles(400);
    for (int h = 0; h < 10; h++) begin
      if (bench.host_enabled_expect[h] && bench.credit_out[h] != 0) begin
        bench.fail($sformatf("%s: host lane %0d keeps %0d credits unspent", what, h, bench.credit_out[h]));
      end
      bench.credit_period[h] = saved[h];
    end
  endtask

  task automatic axi_reset_case(input bit inside_core, input string what);
    int jumps [10];
    logic [9:0] live;
    logic [31:0] data;
    longint release_cycle;
    live = bench.live_slots();
    bench.snapshot_jumps(jumps);
    bench.open_gap(live, '1);
    if (inside_core) begin
      core_rst_n = 1'b0;
      wait_cycles(6);
    end
    axi_aresetn = 1'b0;
    wait_cycles(8);
    if (!inside_core && host_ready !== 1'b1) bench.fail($sformatf("%s: host_ready low during axi_aresetn", what));
    axi_aresetn = 1'b1;
    if (inside_core) begin
      wait_cycles(6);
      core_rst_n = 1'b1;
    end

    // A read in the first ctl_clk bench.cycle after the reset ends.
    release_cycle = bench.cycle;
    reg_read(REG_SPACING, data);
    if (data !== 32'd256) bench.fail($sformatf("%s: MARKER_SPACING %0d after axi_aresetn, expected 256", what, data));
    if (bench.cycle - release_cycle > 30) bench.fail($sformatf("%s: first read took %0d cycles", what, bench.cycle - release_cycle));
    reg_write(REG_SPACING, 32'd4);
    if (!inside_core) begin
      expect_reg(REG_LANE_MAP + 12'(4 * 7), 32'h8000_0000 | 32'(bench.flat_to_logical[7]), what);
    end
    wait_restart(live, jumps, 16000.0, what);
    bench.close_gap(live);
    expect_reg(REG_CONTROL, 32'h0, what);
    expect_reg(REG_LANE_ENABLE, 32'hFFFFF, what);
    expect_reg(REG_HOST_ENABLE, 32'h3FF, what);
    reg_read(REG_ALIGN_LOSS, data);
    if (!inside_core && data !== 32'(live)) bench.fail($sformatf("%s: ALIGN_LOSS %h, expected %h", what, data, live));
    reg_write(REG_ALIGN_LOSS, 32'h3FF);
    expect_reg(REG_ALIGN_LOSS, 32'h0, what);
  endtask

  task automatic rx_reset_case(input int partition, input string what);
    int jumps [10];
    logic [19:0] flats;
    logic [9:0] affected;
    logic [31:0] data;
    flats = 20'h1F << (5 * partition);
    affected = bench.slots_of(flats) & bench.live_slots();
    bench.snapshot_jumps(jumps);
    bench.open_gap(affected, flats);
    rx_rst_n[partition] = 1'b0;
    #(8.0 * bench.rx_period);
    rx_rst_n[partition] = 1'b1;
    bench.open_gap(affected, flats);
    reg_read(REG_BLOCK_LOCK, data);
    if ((data[19:0] & flats) != 0) bench.fail($sformatf("%s: block lock %h right after the reset", what, data[19:0]));
    wait_restart(affected, jumps, 16000.0, what);
    bench.close_gap(affected);
    expect_reg(REG_ALIGN_LOSS, 32'(affected), what);
    reg_write(REG_ALIGN_LOSS, 32'(affected));
    expect_reg(REG_ALIGN_LOSS, 32'h0, what);
  endtask

  task automatic run_resets();
    logic [9:0] live;
    bench.spacing_blocks = 256;
    bench.shuffle_lanes();
    bench.random_skews(3000);
    // Logical lanes 0 and 1 in partitions 0 and 1, lane 0 leading by 47 blocks.
    bench.place(0, 0);
    bench.place(1, 5);
    bench.skew_bits[0] = 0;
    bench.skew_bits[5] = 47 * 66;
    bench.random_phases();
    start_watchdog(90000.0);
    start_bench();
    bring_up(4, 0, 32'hFFFFF);
    live = 10'h3FF;
    wait_started(live, 16000.0, "start");
    bench.close_gap(live);
    check_flowing(live, 500.0, "start");

    core_reset_case("core_rst_n");
    check_flowing(live, 500.0, "after core_rst_n");
    core_reset_case("core_rst_n for 4 cycles", 16, 1'b1);
    check_flowing(live, 500.0, "after core_rst_n for 4 cycles");
    axi_reset_case(1'b0, "axi_aresetn");
    check_flowing(live, 500.0, "after axi_aresetn");
    for (int p = 0; p < 4; p++) begin
      rx_reset_case(p, $sformatf("rx_rst_n%0d", p));
      check_flowing(live, 500.0, $sformatf("after rx_rst_n%0d", p));
    end
    axi_reset_case(1'b1, "axi_aresetn inside core_rst_n");
    check_flowing(live, 800.0, "end");
    check_steady_status(32'h3FF, "end");
  endtask

  // GATED LANES AND UNITS
  task automatic run_gated();
    int jumps [10];
    logic [19:0] gated_lanes;
    logic [9:0] gated_hosts;
    logic [9:0] affected;
    logic [9:0] live;
    logic [31:0] data;
    bench.spacing_blocks = 256;
    bench.shuffle_lanes();
    bench.random_skews(1500);
    // The four lanes of bank 4 get equal skew, so their writes reach the bank
    // in the same cycle. Streams 0 and 8 run on flat lanes 16, 17 and 19 and
    // keep running while flat lane 18 is disabled.
    bench.place(16, 16);
    bench.place(17, 17);
    bench.place(0, 19);
    bench.place(1, 1);
    for (int f = 17; f < 20; f++) bench.skew_bits[f] = bench.skew_bits[16];
    bench.random_phases();
    start_watchdog(80000.0);
    start_bench();
    bring_up(4, 0, 32'hFFFFF);
    live = 10'h3FF;
    wait_started(live, 16000.0, "start");
    bench.close_gap(live);

    gated_lanes = bench.flat_mask(3) | bench.flat_mask(12) | bench.flat_mask(18);
    gated_hosts = 10'b10_0010_0000;
    affected = bench.slots_of(gated_lanes);
    bench.snapshot_jumps(jumps);
    bench.open_gap(affected, gated_lanes);
    bench.open_gap(gated_hosts, '1);
    bench.set_host_enable(~gated_hosts);
    reg_write(REG_HOST_ENABLE, 32'(~gated_hosts));
    reg_write(REG_LANE_ENABLE, 32'hFFFFF & ~32'(gated_lanes));
    #(600.0);
    reg_read(REG_BLOCK_LOCK, data);
    if ((data[19:0] & gated_lanes) != 0) bench.fail($sformatf("disabled lanes hold block lock (%h)", data[19:0]));
    // A 10G stream whose host lane is disabled has already stopped, without ALIGN_LOSS.
    expect_reg(REG_ALIGN_LOSS, 32'(affected & ~gated_hosts), "lanes disabled");
    check_flowing(live & ~affected & ~gated_hosts, 500.0, "lanes disabled");

    // Resets while gated.
    core_rst_n = 1'b0;
    bench.open_gap(live, '1);
    wait_cycles(8);
    core_rst_n = 1'b1;
    check_host_ready_rise(bench.cycle, "core reset while gated");
    #(300.0);
    rx_rst_n[0] = 1'b0;
    #(8.0 * bench.rx_period);
    rx_rst_n[0] = 1'b1;
    bench.open_gap(live, '1);
    #(300.0);
    rx_rst_n[2] = 1'b0;
    #(8.0 * bench.rx_period);
    rx_rst_n[2] = 1'b1;
    bench.open_gap(live, '1);
    #(300.0);

    // Enabled again: everything comes back clean.
    reg_write(REG_LANE_ENABLE, 32'hFFFFF);
    reg_write(REG_HOST_ENABLE, 32'h3FF);
    bench.set_host_enable(10'h3FF);
    bench.open_gap(live, '1);
    wait_restart(live, jumps, 20000.0, "enabled again");
    bench.close_gap(live);
    check_flowing(live, 800.0, "enabled again");
    reg_write(REG_ALIGN_LOSS, 32'h3FF);

    // Octet 0 in 40G gates units 1 to 3 through a core reset.
    switch_octet(0, 1'b1, 32'h1);
    wait_started(10'h001, 10000.0, "octet 0 in 40G");
    bench.close_gap(10'h001);
    live = bench.live_slots();
    check_flowing(live, 500.0, "octet 0 in 40G");
    core_reset_case("core reset with units gated");
    switch_octet(0, 1'b0, 32'h0);
    wait_started(10'h00F, 10000.0, "octet 0 back in 10G");
    bench.close_gap(10'h00F);
    check_flowing(10'h3FF, 800.0, "end");
    check_steady_status(32'h3FF, "end");
  endtask

  // BIP ERRORS
  task automatic wait_flips_done();
    int last_row;
    bit pending;
    do begin
      pending = 1'b0;
      for (int f = 0; f < 20; f++) if (bench.lane_bip_flip[f] != 0 || bench.lane_wrong_marker[f] != 0) pending = 1'b1;
      if (pending) wait_cycles(50);
    end while (pending);
    last_row = bench.next_row;
    wait_rows_past(last_row + 20);
    wait_cycles(100);
  endtask

  task automatic run_bip();
    int expected [20];
    logic [9:0] live;
    bench.spacing_blocks = 256;
    bench.shuffle_lanes();
    bench.random_skews(2000);
    bench.random_phases();
    start_watchdog(40000.0);
    start_bench();
    bring_up(4, 0, 32'hFFFFF);
    live = 10'h3FF;
    wait_started(live, 16000.0, "start");
    bench.close_gap(live);

    for (int f = 0; f < 20; f++) expected[f] = 0;
    bench.lane_bip_flip[2] = 3;
    bench.lane_bip_flip[17] = 1;
    wait_flips_done();
    expected[2] = 3;
    expected[17] = 1;
    check_bip_counts(expected, "after three and one bad markers");

    reg_write(REG_BIP_ERRORS + 12'(4 * 2), 32'h0);
    expected[2] = 0;
    check_bip_counts(expected, "after clearing lane 2");

    bench.lane_bip_flip[2] = 1;
    bench.lane_bip_flip[9] = 2;
    wait_flips_done();
    expected[2] = 1;
    expected[9] = 2;
    check_bip_counts(expected, "after a second round");
    reg_write(REG_BIP_ERRORS + 12'(4 * 17), 32'hFFFF_FFFF, 4'h0);
    expected[17] = 0;
    check_bip_counts(expected, "after a clear without strobes");
    check_flowing(live, 500.0, "end");
    check_steady_status(32'h3FF, "end");
  endtask

  // RELOCK
  task automatic run_relock();
    int jumps [10];
    int f;
    logic [19:0] flats;
    logic [9:0] affected;
    logic [31:0] data;
    bench.spacing_blocks = 256;
    bench.shuffle_lanes();
    bench.random_skews(2000);
    bench.random_phases();
    start_watchdog(60000.0);
    start_bench();
    bring_up(4, 0, 32'hFFFFF);
    wait_started(10'h3FF, 16000.0, "start");
    bench.close_gap(10'h3FF);

    f = bench.logical_to_flat[6];
    affected = bench.slots_of(bench.flat_mask(f));
    bench.open_gap(affected, bench.flat_mask(f));
    bench.send_bad_headers(f, 1'b1);
    #(1300.0);
    reg_read(REG_BLOCK_LOCK, data);
    if (data[f] !== 1'b0) bench.fail($sformatf("flat lane %0d kept block lock under bad headers", f));
    reg_read(REG_MARKER_LOCK, data);
    if (data[f] !== 1'b0) bench.fail($sformatf("flat lane %0d kept marker lock under bad headers", f));
    bench.send_bad_headers(f, 1'b0);
    bench.open_gap(affected, bench.flat_mask(f));
    check_flowing(10'h3FF & ~affected, 500.0, "others during relock");
    // Blocks that passed before block lock fell count as restarts, so the
    // snapshot is taken once the lane is down.
    bench.snapshot_jumps(jumps);
    wait_restart(affected, jumps, 16000.0, "relock");
    bench.close_gap(affected);
    check_flowing(10'h3FF, 800.0, "after relock");
    expect_reg(REG_BLOCK_LOCK, 32'hFFFFF, "after relock");
    expect_reg(REG_MARKER_LOCK, 32'hFFFFF, "after relock");
    expect_reg(REG_ALIGNED, 32'h3FF, "after relock");
    expect_reg(REG_ALIGN_LOSS, 32'(affected), "after relock");
    reg_write(REG_ALIGN_LOSS, 32'h0);
    expect_reg(REG_ALIGN_LOSS, 32'(affected), "after writing 0");
    reg_write(REG_ALIGN_LOSS, 32'(affected));
    expect_reg(REG_ALIGN_LOSS, 32'h0, "after W1C");

    // A valid marker of the partner's lane number is a miss, and four misses
    // in a row lose marker lock. One lane in each of three partitions.
    flats = bench.flat_mask(4) | bench.flat_mask(12) | bench.flat_mask(18);
    affected = bench.slots_of(flats);
    bench.open_gap(affected, flats);
    for (int g = 0; g < 20; g++) if (flats[g]) bench.lane_wrong_marker[g] = 4;
    wait_flips_done();
    reg_read(REG_MARKER_LOCK, data);
    if ((data[19:0] & flats) != 0) begin
      bench.fail($sformatf("marker lock %h kept after four markers of the wrong lane", data[19:0]));
    end
    if ((data[19:0] | flats) != 20'hFFFFF) bench.fail($sformatf("marker lock %h on other lanes", data[19:0]));
    bench.open_gap(affected, flats);
    check_flowing(10'h3FF & ~affected, 500.0, "others during wrong markers");
    bench.snapshot_jumps(jumps);
    wait_restart(affected, jumps, 16000.0, "wrong markers");
    bench.close_gap(affected);
    check_flowing(10'h3FF, 800.0, "after wrong markers");
    expect_reg(REG_MARKER_LOCK, 32'hFFFFF, "after wrong markers");
    expect_reg(REG_ALIGNED, 32'h3FF, "after wrong markers");
    expect_reg(REG_ALIGN_LOSS, 32'(affected), "after wrong markers");
    check_lane_map("after wrong markers");
  endtask

  // SKEW BEYOND THE DESKEW DEPTH
  task automatic run_skew();
    int jumps [10];
    int f;
    longint stopped_count;
    logic [9:0] affected;
    logic [31:0] data;
    bench.spacing_blocks = 256;
    bench.shuffle_lanes();
    bench.random_skews(1000);
    // Logical lanes 2 and 3 in partitions 1 and 2, lane 2 leading by 61 blocks, one beyond
    // the skew limit. With the other lanes within 16 blocks it starts within five marker
    // periods and runs.
    bench.place(2, 7);
    bench.place(3, 13);
    bench.skew_bits[7] = 0;
    bench.skew_bits[13] = 61 * 66;
    bench.random_phases();
    start_watchdog(50000.0);
    start_bench();
    bring_up(4, 0, 32'hFFFFF);
    wait_started(10'h3FF, 16000.0, "start");
    bench.close_gap(10'h3FF);
    check_flowing(10'h3FF, 500.0, "start, lanes 61 blocks apart");

    // The lane falls 70 blocks behind while its headers are bad.
    f = bench.logical_to_flat[7];
    affected = bench.slots_of(bench.flat_mask(f));
    bench.open_gap(affected, bench.flat_mask(f));
    bench.send_bad_headers(f, 1'b1);
    bench.lane_delay[f] = 70;
    #(1500.0);
    bench.send_bad_headers(f, 1'b0);
    bench.open_gap(affected, bench.flat_mask(f));
    stopped_count = bench.chk_matched[3];
    wait_marker_lock(bench.flat_mask(f), 14000.0, "skewed lane");
    #(2.2 * bench.spacing_blocks * 12.8);
    if (bench.chk_matched[3] != stopped_count) begin
      bench.fail($sformatf("slot 3 delivered %0d blocks with a lane 70 blocks behind", bench.chk_matched[3] - stopped_count));
    end
    reg_read(REG_ALIGNED, data);
    if (data[3] !== 1'b0) bench.fail("slot 3 aligned with a lane 70 blocks behind");
    expect_reg(REG_ALIGN_LOSS, 32'(affected), "skewed lane");
    check_flowing(10'h3FF & ~affected, 500.0, "others with a skewed lane");

    // The skew removed again, the stream comes back.
    bench.send_bad_headers(f, 1'b1);
    bench.lane_skip[f] = 70;
    #(1500.0);
    bench.send_bad_headers(f, 1'b0);
    bench.open_gap(affected, bench.flat_mask(f));
    bench.snapshot_jumps(jumps);
    wait_restart(affected, jumps, 16000.0, "skew removed");
    bench.close_gap(affected);
    check_flowing(10'h3FF, 800.0, "end");
  endtask

  // HOST STALLS
  task automatic run_stall();
    int jumps [10];
    logic [31:0] data;
    bench.spacing_blocks = 256;
    bench.shuffle_lanes();
    bench.random_skews(1500);
    bench.random_phases();
    start_watchdog(40000.0);
    start_bench();
    bring_up(4, 0, 32'hFFFFF);
    wait_started(10'h3FF, 16000.0, "start");
    bench.close_gap(10'h3FF);

    // Stall and release.
    bench.credit_period[3] = 0;
    bench.credit_period[6] = 0;
    #(600.0);
    bench.credit_period[3] = 1;
    bench.credit_period[6] = 1;
    #(1000.0);
    bench.credit_period[3] = 5;
    bench.credit_period[6] = 5;
    expect_reg(REG_BUFFER_ERROR, 32'h0, "stall and release");

    // One block stored, then two credits. The wait sweeps the arrival phase.
    for (int k = 0; k < 40; k++) begin
      bench.credit_period[2] = 0;
      while (bench.credit_out[2] != 0) wait_cycles(1);
      wait_cycles(1 + k % 14);
      bench.credit_grant[2] = 2;
      wait_cycles(12);
      bench.credit_period[2] = 1;
      wait_cycles(60);
    end
    bench.credit_period[2] = 5;

    // A credit and a send in one bench.cycle leave the count unchanged.
    bench.credit_period[4] = 0;
    while (bench.credit_out[4] != 0) wait_cycles(1);
    #(200.0);
    bench.credit_grant[4] = 10;
    wait_cycles(60);
    if (bench.credit_out[4] != 0) bench.fail($sformatf("host lane 4: %0d credits unused with blocks waiting", bench.credit_out[4]));
    bench.credit_period[4] = 5;

    // Core clock holds
    // Each hold backs every lane FIFO up by two to four blocks, which then
    // leave back to back and fill both ingress entries while the banks are
    // contended. The gap between holds grows by about one block time, so the
    // backlog meets the FIFO full test at a different write position each time.
    for (int k = 0; k < 24; k++) begin
      core_hold_ns = 28.0 + 2.0 * (k % 7);
      wait_cycles(1);
      #(170.0 + 13.0 * k);
    end
    check_flowing(10'h3FF, 800.0, "after core_clk holds");
    expect_reg(REG_ALIGN_LOSS, 32'h0, "core_clk holds");
    expect_reg(REG_BUFFER_ERROR, 32'h0, "core_clk holds");

    // Overflow drops blocks and sets BUFFER_ERROR.
    bench.snapshot_jumps(jumps);
    bench.open_gap(10'h080, '0);
    bench.credit_period[7] = 0;
    #(1500.0);
    reg_read(REG_BUFFER_ERROR, data);
    if (data !== 32'h080) bench.fail($sformatf("BUFFER_ERROR %h after overflow of host lane 7, expected 080", data));
    bench.credit_period[7] = 1;
    wait_restart(10'h080, jumps, 4000.0, "after overflow");
    bench.credit_period[7] = 5;
    bench.close_gap(10'h080);
    reg_write(REG_BUFFER_ERROR, 32'h080, 4'h0);
    expect_reg(REG_BUFFER_ERROR, 32'h080, "W1C without strobes");
    reg_write(REG_BUFFER_ERROR, 32'h080);
    expect_reg(REG_BUFFER_ERROR, 32'h0, "W1C");
    check_flowing(10'h3FF, 800.0, "end");
    expect_reg(REG_ALIGN_LOSS, 32'h0, "end");
  endtask

  // LATENCY
  // The bound holds without bank contention. Octet lanes that share a bank come from neighbouring
  // partitions, so those partitions run 1.3 to 1.5 ns apart and never write one bank in the same
  // cycle. A row's reads end long before the next row's first write arrives. The checker counts
  // every write wait from the arrival times, and report_cycles fails on any.
  task automatic run_latency();
    logic [19:0] octet_lanes;
    int octet_flats [8] = '{0, 5, 4, 9, 10, 14, 15, 16};
    int needed [4] = '{40, 1, 10, 10};
    int start_row;
    int first_row;
    bench.spacing_blocks = 256;
    bench.identity_lanes();
    octet_lanes = '0;
    for (int l = 0; l < 8; l++) begin
      bench.place(l, octet_flats[l]);
      octet_lanes[octet_flats[l]] = 1'b1;
    end
    bench.place(10, 12);
    bench.place(11, 17);
    bench.rx_phase = '{0.15, 1.65, 0.35, 1.85};
    bench.record_timing = 1'b1;
    bench.credit_window[0] = 64;
    bench.credit_period[0] = 1;
    bench.credit_window[5] = 64;
    bench.credit_period[5] = 1;
    start_watchdog(160000.0);
    start_bench();

    // 10G streams 0 and 5 alone, on flat lanes 0 and 5 and on 12 and 17, one
    // lane in each bank but bank 2.
    bring_up(4, 0, 32'(bench.flat_mask(0) | bench.flat_mask(5) | bench.flat_mask(12) | bench.flat_mask(17)));
    bench.reset_cycles(0);
    bench.reset_cycles(5);
    bench.latency_check[0] = 1'b1;
    bench.latency_check[5] = 1'b1;
    wait_started(10'h021, 16000.0, "10G start");
    bench.close_gap(10'h021);
    #(3000.0);
    bench.latency_check[0] = 1'b0;
    bench.latency_check[5] = 1'b0;
    for (int s = 0; s < 10; s += 5) begin
      bench.note($sformatf("10G latency of stream %0d at most %0.3f ns, bound %0.3f ns", s, bench.latency_max[s],
                     6.0 * bench.rx_period + 19.0 * bench.core_period));
      bench.report_cycles(s, 2, "10G");
    end

    // 40G stream of octet 0 alone, with scripted idles after every MLG marker row, until its first
    // regenerated marker row after the start row has passed. That row comes 16384 blocks a host lane
    // after the start, about 105 us. Stream 5 loses its lanes here.
    bench.idle_script = 1'b1;
    bench.open_gap(10'h020, '0);
    reg_write(REG_LANE_ENABLE, 32'(octet_lanes));
    wait_marker_lock(octet_lanes, 16000.0, "octet 0 lanes");
    bench.credit_window[1] = 64;
    bench.credit_window[2] = 64;
    bench.credit_window[3] = 64;
    bench.credit_period[1] = 1;
    bench.credit_period[2] = 1;
    bench.credit_period[3] = 1;
    switch_octet(0, 1'b1, 32'h1);
    bench.slot_lanes[0] = octet_lanes;
    bench.latency_max[0] = 0.0;
    bench.reset_cycles(0);
    bench.latency_check[0] = 1'b1;
    wait_started(10'h001, 10000.0, "40G start");
    bench.close_gap(10'h001);
    start_row = int'(bench.rec_at(0, bench.chk_epoch[0], bench.chk_seg_start[0]).row);
    first_row = bench.script_from - bench.spacing_blocks + 1;
    if (start_row != first_row) begin
      bench.fail($sformatf("40G latency: stream started at row %0d, not on row %0d, the first after the switch",
                           start_row, first_row));
    end
    wait_am40_checked(2'b01, 1, 120000.0, "40G latency");
    #(200.0);
    bench.note($sformatf("40G latency at most %0.3f ns, bound %0.3f ns", bench.latency_max[0],
                   6.0 * bench.rx_period + 19.0 * bench.core_period));
    bench.report_cycles(0, 8, "40G");
    bench.report_events(0, needed);
  endtask

  // REGISTERS
  task automatic run_regs();
    int jumps [10];
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] resp;
    logic [11:0] unmapped [7] = '{12'h028, 12'h03C, 12'h090, 12'h0FC, 12'h150, 12'h800, 12'hFFC};
    longint accept_write;
    longint accept_read;
    logic [9:0] affected;
    bench.spacing_blocks = 256;
    bench.shuffle_lanes();
    bench.random_skews(1000);
    bench.random_phases();
    start_watchdog(40000.0);
    start_bench();

    // Reset values, before any marker has arrived.
    core_rst_n = 1'b0;
    axi_aresetn = 1'b0;
    rx_rst_n = '0;
    #(20.0 * bench.rx_period);
    monitor_on = 1'b1;
    rx_rst_n = '1;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    expect_reg(REG_ID, 32'h4D4C4701, "reset value");
    expect_reg(REG_CONTROL, 32'h0, "reset value");
    expect_reg(REG_LANE_ENABLE, 32'hFFFFF, "reset value");
    expect_reg(REG_SPACING, 32'd256, "reset value");
    expect_reg(REG_HOST_ENABLE, 32'h3FF, "reset value");
    expect_reg(REG_ALIGNED, 32'h0, "reset value");
    expect_reg(REG_ALIGN_LOSS, 32'h0, "reset value");
    expect_reg(REG_BUFFER_ERROR, 32'h0, "reset value");
    for (int f = 0; f < 20; f++) begin
      expect_reg(REG_LANE_MAP + 12'(4 * f), 32'h0, "reset value");
      expect_reg(REG_BIP_ERRORS + 12'(4 * f), 32'h0, "reset value");
    end

    // Unused address bits and read-only registers.
    expect_reg(REG_ID | 12'h003, 32'h4D4C4701, "address bits 1:0");
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'h4D4C4701, "ID after a write");

    // Byte strobes.
    reg_write(REG_LANE_ENABLE, 32'h0, 4'h0);
    expect_reg(REG_LANE_ENABLE, 32'hFFFFF, "no strobes");
    reg_write(REG_LANE_ENABLE, 32'h00012345, 4'h1);
    expect_reg(REG_LANE_ENABLE, 32'hFFF45, "strobe 0001");
    reg_write(REG_LANE_ENABLE, 32'h00012345, 4'h4);
    expect_reg(REG_LANE_ENABLE, 32'h1FF45, "strobe 0100");
    reg_write(REG_LANE_ENABLE, 32'hFFFFFFFF);
    expect_reg(REG_LANE_ENABLE, 32'hFFFFF, "unlisted bits");
    reg_write(REG_HOST_ENABLE, 32'h0000_0000, 4'h2);
    expect_reg(REG_HOST_ENABLE, 32'h0FF, "strobe 0010");
    reg_write(REG_HOST_ENABLE, 32'h3FF);
    reg_write(REG_CONTROL, 32'h3, 4'h0);
    expect_reg(REG_CONTROL, 32'h0, "no strobes");

    // Marker spacing is clamped after the merge.
    reg_write(REG_SPACING, 32'd0);
    expect_reg(REG_SPACING, 32'd4, "spacing 0");
    reg_write(REG_SPACING, 32'd3);
    expect_reg(REG_SPACING, 32'd4, "spacing 3");
    reg_write(REG_SPACING, 32'd257);
    expect_reg(REG_SPACING, 32'd256, "spacing 257");
    reg_write(REG_SPACING, 32'h1FF);
    expect_reg(REG_SPACING, 32'd256, "spacing 511");
    reg_write(REG_SPACING, 32'd8);
    reg_write(REG_SPACING, 32'h0000_0105, 4'h1);
    expect_reg(REG_SPACING, 32'd5, "spacing strobe 0001");
    reg_write(REG_SPACING, 32'h0000_0100, 4'h2);
    expect_reg(REG_SPACING, 32'd256, "spacing strobe 0010");

    // Unmapped offsets.
    for (int i = 0; i < 7; i++) begin
      reg_read(unmapped[i], data, RESP_SLVERR);
      if (data !== 32'h0) bench.fail($sformatf("unmapped read of %h returned %h", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end
    expect_reg(REG_CONTROL, 32'h0, "after unmapped writes");
    expect_reg(REG_LANE_ENABLE, 32'hFFFFF, "after unmapped writes");
    expect_reg(REG_SPACING, 32'd256, "after unmapped writes");
    expect_reg(REG_HOST_ENABLE, 32'h3FF, "after unmapped writes");

    // A response holds until taken, and blocks the next transfer.
    ctl_edge();
    axi_bready = 1'b0;
    axi_awaddr = REG_SPACING;
    axi_wdata = 32'd4;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    do ctl_edge(); while (!(axi_awready && axi_wready));
    ctl_edge();
    axi_wdata = 32'd6;
    repeat (6) begin
      if (!axi_bvalid) bench.fail("bvalid dropped before bready");
      if (axi_awready || axi_wready) bench.fail("second write accepted while a response is pending");
      ctl_edge();
    end
    axi_bready = 1'b1;
    do ctl_edge(); while (!(axi_awready && axi_wready));
    ctl_edge();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid) ctl_edge();
    ctl_edge();
    expect_reg(REG_SPACING, 32'd6, "second write after bready");

    ctl_edge();
    axi_rready = 1'b0;
    axi_araddr = REG_ID;
    axi_arvalid = 1'b1;
    do ctl_edge(); while (!axi_arready);
    ctl_edge();
    axi_araddr = REG_SPACING;
    repeat (6) begin
      if (!axi_rvalid || axi_rdata !== 32'h4D4C4701) bench.fail("read response not held until rready");
      if (axi_arready) bench.fail("second read accepted while a response is pending");
      ctl_edge();
    end
    axi_rready = 1'b1;
    do ctl_edge(); while (!axi_arready);
    ctl_edge();
    axi_arvalid = 1'b0;
    while (!axi_rvalid) ctl_edge();
    if (axi_rdata !== 32'd6) bench.fail($sformatf("second read returned %h", axi_rdata));
    ctl_edge();

    // Traffic for the status registers.
    reg_write(REG_SPACING, 32'd4);
    wait_started(10'h3FF, 16000.0, "start");
    bench.close_gap(10'h3FF);
    check_steady_status(32'h3FF, "steady");
    check_lane_map("steady");

    // W1C on ALIGN_LOSS after a lane is disabled and enabled again.
    affected = bench.slots_of(bench.flat_mask(9));
    bench.snapshot_jumps(jumps);
    bench.open_gap(affected, bench.flat_mask(9));
    reg_write(REG_LANE_ENABLE, 32'hFFFFF & ~32'(bench.flat_mask(9)));
    #(300.0);
    reg_write(REG_LANE_ENABLE, 32'hFFFFF);
    bench.open_gap(affected, bench.flat_mask(9));
    wait_restart(affected, jumps, 16000.0, "lane 9 enabled again");
    bench.close_gap(affected);
    expect_reg(REG_ALIGN_LOSS, 32'(affected), "lane 9 disabled");
    reg_write(REG_ALIGN_LOSS, 32'h0);
    expect_reg(REG_ALIGN_LOSS, 32'(affected), "W1C of zero");
    reg_write(REG_ALIGN_LOSS, 32'h3FF, 4'h0);
    expect_reg(REG_ALIGN_LOSS, 32'(affected), "W1C without strobes");
    reg_write(REG_ALIGN_LOSS, 32'(affected));
    expect_reg(REG_ALIGN_LOSS, 32'h0, "W1C");

    // A read and a write of one register in the same bench.cycle.
    bench.open_gap(10'h001, '1);
    bench.set_host_enable(10'h3FE);
    ctl_edge();
    axi_awaddr = REG_HOST_ENABLE;
    axi_wdata = 32'h3FE;
    axi_wstrb = 4'hF;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_araddr = REG_HOST_ENABLE;
    axi_arvalid = 1'b1;
    accept_write = -1;
    accept_read = -1;
    // Each valid drops in the ctl cycle after its ready was seen.
    do begin
      ctl_edge();
      if (accept_write >= 0) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
      end
      if (accept_read >= 0) axi_arvalid = 1'b0;
      if (axi_awready && axi_wready && accept_write < 0) accept_write = bench.cycle;
      if (axi_arready && accept_read < 0) accept_read = bench.cycle;
    end while (axi_awvalid || axi_arvalid);
    while (!axi_rvalid) ctl_edge();
    read_data = axi_rdata;
    ctl_edge();
    if (accept_write != accept_read) begin
      bench.fail($sformatf("write and read accepted %0d cycles apart", accept_read - accept_write));
    end
    if (read_data !== 32'h3FF) bench.fail($sformatf("read in the cycle of the write returned %h", read_data));
    expect_reg(REG_HOST_ENABLE, 32'h3FE, "after the write");
    check_flowing(10'h3FE, 500.0, "end");

    // Shift mode last, since no AXI access can follow once ctl_phase stays low.
    test_mode = 1'b1;
    wait_cycles(2);
    repeat (8) begin
      if (ctl_phase !== 1'b0) bench.fail("ctl_phase high in shift mode");
      wait_cycles(1);
    end
  endtask

  // VECTORS
  // Replays a case written by the reference model (tests/cases/<case>).
  // The expected files are read line by line, because any 66-bit value,
  // a bad sync header included, can be an expected block.
  task automatic read_expected(input string file, input int slot);
    int fd;
    string line;
    logic [65:0] word;
    bench.replay_count[slot] = 0;
    fd = $fopen(file, "r");
    if (fd == 0) begin
      bench.fail($sformatf("vectors: cannot read %s", file));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", word) != 1) continue;
      if (bench.ring_overflow("expected block", bench.replay_count[slot], REPLAY_DEPTH)) break;
      bench.replay_expected[slot][bench.replay_count[slot]] = word;
      bench.replay_count[slot]++;
    end
    $fclose(fd);
  endtask

  task automatic run_vectors();
    string name;
    string folder;
    string line;
    string key;
    int file;
    int spacing;
    int control;
    int cycles;
    int logical [20];
    int bip_errors [20];
    int expected_blocks [10];
    real deadline;
    bit done;
    name = "mixed";
    if ($value$plusargs("case=%s", name)) begin
    end
    folder = {"tests/cases/", name};
    file = $fopen({folder, "/case.txt"}, "r");
    if (file == 0) begin
      bench.fail($sformatf("vectors: cannot read %s/case.txt", folder));
      return;
    end
    spacing = 0;
    cycles = 0;
    control = -1;
    for (int h = 0; h < 10; h++) expected_blocks[h] = -1;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", key) != 1) continue;
      if (key == "marker_spacing") void'($sscanf(line, "marker_spacing = %d", spacing));
      if (key == "control") void'($sscanf(line, "control = 0x%h", control));
      if (key == "cycles") void'($sscanf(line, "cycles = %d", cycles));
      if (key == "logical_of_flat") begin
        void'($sscanf(line, "logical_of_flat = %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                      logical[0], logical[1], logical[2], logical[3], logical[4], logical[5], logical[6],
                      logical[7], logical[8], logical[9], logical[10], logical[11], logical[12], logical[13],
                      logical[14], logical[15], logical[16], logical[17], logical[18], logical[19]));
      end
      if (key == "expected_blocks") begin
        void'($sscanf(line, "expected_blocks = %d %d %d %d %d %d %d %d %d %d", expected_blocks[0],
                      expected_blocks[1], expected_blocks[2], expected_blocks[3], expected_blocks[4],
                      expected_blocks[5], expected_blocks[6], expected_blocks[7], expected_blocks[8],
                      expected_blocks[9]));
      end
      if (key == "bip_errors") begin
        void'($sscanf(line, "bip_errors = %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d %d",
                      bip_errors[0], bip_errors[1], bip_errors[2], bip_errors[3], bip_errors[4], bip_errors[5],
                      bip_errors[6], bip_errors[7], bip_errors[8], bip_errors[9], bip_errors[10], bip_errors[11],
                      bip_errors[12], bip_errors[13], bip_errors[14], bip_errors[15], bip_errors[16],
                      bip_errors[17], bip_errors[18], bip_errors[19]));
      end
    end
    $fclose(file);
    if (spacing == 0 || cycles == 0 || control < 0 || cycles > 8192) begin
      bench.fail($sformatf("vectors: incomplete settings in %s/case.txt", folder));
      return;
    end
    bench.note($sformatf("vectors: case %s, spacing %0d, control %0h, %0d rx cycles", name, spacing, control, cycles));

    for (int p = 0; p < 4; p++) begin
      $readmemh($sformatf("%s/rx%0d.hex", folder, p), replay_words, 8192 * p, 8192 * p + cycles - 1);
      replay_position[p] = 0;
    end
    replay_lines = cycles;
    bench.replay = 1'b1;
    for (int m = 0; m < 2; m++) bench.tx_octet_40g[m] = control[m];
    for (int h = 0; h < 10; h++) begin
      if (h < 8 && control[h / 4]) begin
        if (h % 4 == 0) read_expected($sformatf("%s/expected_unit%0d.hex", folder, h), h);
      end else begin
        read_expected($sformatf("%s/expected_host%0d.hex", folder, h), h);
        if (bench.replay_count[h] != expected_blocks[h]) begin
          bench.fail($sformatf("vectors: %0d blocks read for host lane %0d, case.txt gives %0d", bench.replay_count[h], h,
                               expected_blocks[h]));
        end
      end
      if ((h >= 8 || !control[h / 4] || h % 4 == 0) && bench.replay_count[h] == 0) begin
        bench.fail($sformatf("vectors: no expected blocks for stream %0d", h));
      end
      bench.replay_index[h] = 0;
    end
    for (int f = 0; f < 20; f++) bench.logical_to_flat[logical[f]] = f;
    for (int p = 0; p < 4; p++) bench.rx_phase[p] = 0.2 + 0.7 * p;
    start_watchdog(real'(cycles) * bench.rx_period + 8000.0);
    start_bench();
    bring_up(spacing, control, 32'hFFFFF);
    replay_running = 1'b1;

    deadline = $realtime + real'(cycles) * bench.rx_period + 3000.0;
    do begin
      #(200.0);
      done = 1'b1;
      for (int s = 0; s < 10; s++) begin
        if (bench.replay_index[s] < bench.replay_count[s]) done = 1'b0;
      end
    end while (!done && $realtime < deadline);
    for (int s = 0; s < 10; s++) begin
      if (bench.replay_index[s] < bench.replay_count[s]) begin
        bench.fail($sformatf("vectors: slot %0d delivered %0d of %0d blocks", s, bench.replay_index[s],
                             bench.replay_count[s]));
      end
    end
    check_lane_map("vectors");
    check_bip_counts(bip_errors, "vectors");
  endtask

  task automatic run_test();
    case (bench.test_name)
      "workload": run_throughput(1'b0);
      "inphase":  run_throughput(1'b1);
      "mode40g":  run_mode40g();
      "resets":   run_resets();
      "gated":    run_gated();
      "bip":      run_bip();
      "relock":   run_relock();
      "skew":     run_skew();
      "stall":    run_stall();
      "latency":  run_latency();
      "regs":     run_regs();
      "vectors":  run_vectors();
      default:    bench.fail($sformatf("unknown test %s", bench.test_name));
    endcase
  endtask

  // MAIN
  initial begin
    real period;
    int seed;
    if ($value$plusargs("test=%s", bench.test_name)) begin
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      bench.core_period = period;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      bench.random_state = bench.random_state ^ seed;
    end
    bench.defaults();
    run_test();
    finish_run();
  end

endmodule
