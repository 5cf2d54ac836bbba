// Constants and bit-level functions shared by the Callisto-MLG units.
package mlg_pkg;

  // BLOCK FORMAT
  localparam int BLOCK_BITS = 66;
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CONTROL = 2'b01;
  localparam logic [7:0] TYPE_IDLE = 8'h1E;

  // SIZES
  localparam int PARTITIONS = 4;
  localparam int LANES_PER_PARTITION = 5;
  localparam int LANES = 20;
  localparam int BANKS = 5;
  localparam int HOST_LANES = 10;
  localparam int RING_DEPTH = 64;
  localparam int SKEW_LIMIT = 62;
  localparam int ELASTIC_DEPTH = 128;
  localparam int HOST_READY_DELAY = 16;
  localparam int AM40_SPACING = 16384;

  // Stream unit input queue depth, which is also the read credit count of the unit.
  // Units 0 and 4 take a 40G row of eight blocks without waiting for a credit.
  function automatic int su_queue_depth(input int unit);
    return ((unit == 0) || (unit == 4)) ? 8 : 2;
  endfunction

  // MLG MARKERS, IEEE Std 802.3 Table 82-2 (PCS lanes 0 to 19)
  localparam logic [7:0] MLG_M0 [LANES] = '{
    8'hC1, 8'h9D, 8'h59, 8'h4D, 8'hF5, 8'hDD, 8'h9A, 8'h7B, 8'hA0, 8'h68,
    8'hFD, 8'hB9, 8'h5C, 8'h1A, 8'h83, 8'h35, 8'hC4, 8'hAD, 8'h5F, 8'hC0};
  localparam logic [7:0] MLG_M1 [LANES] = '{
    8'h68, 8'h71, 8'h4B, 8'h95, 8'h07, 8'h14, 8'h4A, 8'h45, 8'h24, 8'hC9,
    8'h6C, 8'h91, 8'hB9, 8'hF8, 8'hC7, 8'h36, 8'h31, 8'hD6, 8'h66, 8'hF0};
  localparam logic [7:0] MLG_M2 [LANES] = '{
    8'h21, 8'h8E, 8'hE8, 8'h7B, 8'h09, 8'hC2, 8'h26, 8'h66, 8'h76, 8'hFB,
    8'h99, 8'h55, 8'hB2, 8'hBD, 8'hCA, 8'hCD, 8'h4C, 8'hB7, 8'h2A, 8'hE5};

  // 40GBASE-R MARKERS, IEEE Std 802.3 Table 82-3 (PCS lanes 0 to 3)
  localparam logic [7:0] AM40_M0 [4] = '{8'h90, 8'hF0, 8'hC5, 8'hA2};
  localparam logic [7:0] AM40_M1 [4] = '{8'h76, 8'hC4, 8'h65, 8'h79};
  localparam logic [7:0] AM40_M2 [4] = '{8'h47, 8'hE6, 8'h9B, 8'h3D};

  function automatic logic is_control(input logic [65:0] blk);
    return blk[1:0] == SYNC_CONTROL;
  endfunction

  function automatic logic header_valid(input logic [65:0] blk);
    return blk[0] ^ blk[1];
  endfunction

  function automatic logic is_idle(input logic [65:0] blk);
    return (blk[1:0] == SYNC_CONTROL) && (blk[9:2] == TYPE_IDLE) && (blk[65:10] == '0);
  endfunction

  function automatic logic [65:0] idle_block();
    return {56'd0, TYPE_IDLE, SYNC_CONTROL};
  endfunction

  // Marker block for the given bytes and BIP.
  function automatic logic [65:0] marker_block(input logic [7:0] m0, input logic [7:0] m1,
                                               input logic [7:0] m2, input logic [7:0] bip);
    return {~bip, ~m2, ~m1, ~m0, bip, m2, m1, m0, SYNC_CONTROL};
  endfunction

  // {valid, lane}: valid when the block is an MLG marker of one table row.
  function automatic logic [5:0] marker_lane(input logic [65:0] blk);
    logic [5:0] found;
    logic framed;
    found = '0;
    framed = (blk[1:0] == SYNC_CONTROL) && (blk[41:34] == ~blk[9:2]) && (blk[49:42] == ~blk[17:10])
             && (blk[57:50] == ~blk[25:18]);
    for (int lane = 0; lane < LANES; lane++) begin
      if (framed && blk[9:2] == MLG_M0[lane] && blk[17:10] == MLG_M1[lane] && blk[25:18] == MLG_M2[lane]) begin
        found = {1'b1, 5'(lane)};
      end
    end
    return found;
  endfunction

  // BIP3 bit that a block bit position feeds (Table 82-4)
  function automatic int bip_index(input int position);
    return (position < 2) ? position + 3 : (position - 2) % 8;
  endfunction

  function automatic logic [7:0] bip_step(input logic [7:0] bip, input logic [65:0] blk);
    logic [7:0] next;
    next = bip;
    for (int position = 0; position < 66; position++) begin
      next[bip_index(position)] = next[bip_index(position)] ^ blk[position];
    end
    return next;
  endfunction

  // SCRAMBLER x^58 + x^39 + 1
  // state[k] holds the scrambled bit sent k+1 bit times before the next one.
  function automatic logic [121:0] descramble(input logic [57:0] state, input logic [63:0] payload);
    logic [63:0] plain;
    logic [57:0] next_state;
    logic tap39;
    logic tap58;
    for (int i = 0; i < 64; i++) begin
      tap39 = (i >= 39) ? payload[i - 39] : state[38 - i];
      tap58 = (i >= 58) ? payload[i - 58] : state[57 - i];
      plain[i] = payload[i] ^ tap39 ^ tap58;
    end
    for (int k = 0; k < 58; k++) begin
      next_state[k] = payload[63 - k];
    end
    return {next_state, plain};
  endfunction

  function automatic logic [121:0] scramble(input logic [57:0] state, input logic [63:0] payload);
    logic [63:0] coded;
    logic [57:0] next_state;
    logic tap39;
    logic tap58;
    for (int i = 0; i < 64; i++) begin
      tap39 = (i >= 39) ? coded[i - 39] : state[38 - i];
      tap58 = (i >= 58) ? coded[i - 58] : state[57 - i];
      coded[i] = payload[i] ^ tap39 ^ tap58;
    end
    for (int k = 0; k < 58; k++) begin
      next_state[k] = coded[63 - k];
    end
    return {next_state, coded};
  endfunction

endpackage
