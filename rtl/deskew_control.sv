// Deskew bookkeeping: ring pointers, marker records, lane map, stream start and stop.
module deskew_control (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [19:0]   sts_marker_lock,
  input  logic [1:0]    cfg_octet_40g,
  input  logic [9:0]    cfg_host_enable,
  input  logic [19:0]   write_grant,     // flat lane written this cycle
  input  logic [19:0]   write_marker,    // that write is a marker
  input  logic [19:0]   staged_next,     // flat lane holds a staged block in the next cycle
  input  logic [4:0]    map_update,      // per bank
  input  logic [9:0]    map_lane,        // per bank, lane within the bank
  input  logic [29:0]   map_logical,     // per bank, {valid, logical lane}
  input  logic [19:0]   read_issue,      // flat lane read this cycle
  input  logic [9:0]    row_start,       // rows begun by the previous reader choice
  input  logic [9:0]    flag_mismatch,
  output logic [119:0]  read_pointer,
  output logic [9:0]    running,
  output logic [9:0]    start,
  output logic [99:0]   lane_flat,       // logical lane L sits on flat lane [5L +: 5]
  output logic [1:0]    octet_40g,
  output logic [9:0]    unit_live,
  output logic [9:0]    row_ready,
  output logic [9:0]    align_loss,
  output logic [119:0]  lane_map
);

  localparam int LANES = mlg_pkg::LANES;
  localparam int UNITS = mlg_pkg::HOST_LANES;
  localparam int SU_SETTLE = 15;
  localparam logic [5:0] COUNT_LIMIT = 6'(mlg_pkg::SKEW_LIMIT);
  localparam logic [5:0] START_AGE_LIMIT = 6'(mlg_pkg::SKEW_LIMIT - 1);

  // LOCAL RESET
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // MODE AND ENABLE
  logic [1:0]  mode_change;
  logic [9:0]  active;
  logic [9:0]  wide;
  logic [3:0]  settle_q [UNITS];

  assign mode_change = cfg_octet_40g ^ octet_40g;

  always_ff @(posedge core_clk) begin
    octet_40g <= cfg_octet_40g;
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit >= 8) begin
        active[unit] = cfg_host_enable[unit];
        wide[unit] = 1'b0;
      end else if (octet_40g[unit / 4] && (unit % 4 == 0)) begin
        active[unit] = cfg_host_enable[unit +: 4] != 4'd0;
        wide[unit] = 1'b1;
      end else begin
        active[unit] = cfg_host_enable[unit] & ~octet_40g[unit / 4];
        wide[unit] = 1'b0;
      end
    end
  end

  // A unit takes reads only after it has been enabled for SU_SETTLE cycles, which covers the
  // stream unit's own reset release, so that no block or credit is lost to a unit in reset.
  logic [9:0] drop_config;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      drop_config[unit] = ~active[unit];
      if (unit < 8) begin
        drop_config[unit] = ~active[unit] | mode_change[unit / 4];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!reset_n_q || drop_config[unit]) begin
        settle_q[unit] <= '0;
      end else if (settle_q[unit] != 4'(SU_SETTLE)) begin
        settle_q[unit] <= settle_q[unit] + 4'd1;
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      unit_live[unit] = (settle_q[unit] == 4'(SU_SETTLE)) & ~drop_config[unit];
    end
  end

  // LANE MAP
  logic [5:0] map_q [LANES];

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n_q) begin
        map_q[lane] <= '0;
      end else if (map_update[lane / 4] && (map_lane[2*(lane/4) +: 2] == 2'(lane % 4))
                   && map_logical[6*(lane/4) + 5]) begin
        map_q[lane] <= map_logical[6*(lane/4) +: 6];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_map[6*lane +: 6] = map_q[lane];
    end
  end

  // RING STATE PER FLAT LANE
  logic [5:0]  write_pointer_q [LANES];
  logic [5:0]  read_pointer_q [LANES];
  logic [5:0]  unread_q [LANES];       // written entries not yet in a started row
  logic        marker_valid_q [LANES];
  logic [5:0]  marker_address_q [LANES];
  logic [5:0]  marker_age_q [LANES];   // writes since the marker, saturating at 63
  logic [19:0] marker_ok_q;            // unexpired with room to start, lane locked
  logic [19:0] member_q [UNITS];
  logic [19:0] busy;
  logic [19:0] row_taken;
  logic [19:0] stop_lanes_q;           // lanes of a stream stopped in the previous cycle
  logic [19:0] overrun;
  logic [19:0] available;

  always_comb begin
    busy = '0;
    row_taken = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      busy = busy | member_q[unit];
      row_taken = row_taken | ({20{row_start[unit]}} & member_q[unit]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      overrun[lane] = write_grant[lane] & ~row_taken[lane] & (unread_q[lane] == COUNT_LIMIT);
      available[lane] = (unread_q[lane] > 6'd1)
                        | ((unread_q[lane] == 6'd1) & (write_grant[lane] | ~row_taken[lane]))
                        | (write_grant[lane] & ~row_taken[lane]);
    end
  end

  // STREAM START
  // A logical lane is claimed by the flat lane whose map names it, that holds an unexpired
  // marker and lock, and that no running stream owns or has just stopped.
  logic [19:0] claim [LANES];
  logic [19:0] claim_ok;
  logic [19:0] stream_lanes [UNITS];
  logic [19:0] start_members [UNITS];
  logic [19:0] start_lanes;

  always_comb begin
    for (int logical = 0; logical < LANES; logical++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        claim[logical][lane] = map_q[lane][5] & (map_q[lane][4:0] == 5'(logical)) & marker_ok_q[lane]
                               & ~busy[lane] & ~stop_lanes_q[lane];
      end
      claim_ok[logical] = claim[logical] != '0;
    end
  end

  always_comb begin
    for (int logical = 0; logical < LANES; logical++) begin
      lane_flat[5*logical +: 5] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_flat[5*logical +: 5] = lane_flat[5*logical +: 5] | ({5{claim[logical][lane]}} & 5'(lane));
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      stream_lanes[unit] = '0;
      if (wide[unit]) begin
        stream_lanes[unit][2*unit +: 8] = 8'hFF;
      end else if (active[unit]) begin
        stream_lanes[unit][2*unit +: 2] = 2'b11;
      end
    end
  end

  always_comb begin
    start_lanes = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      start[unit] = ~running[unit] & unit_live[unit] & (stream_lanes[unit] != '0)
                    & ((stream_lanes[unit] & ~claim_ok) == '0);
      start_members[unit] = '0;
      for (int logical = 0; logical < LANES; logical++) begin
        if (stream_lanes[unit][logical]) begin
          start_members[unit] = start_members[unit] | claim[logical];
        end
      end
      start_lanes = start_lanes | ({20{start[unit]}} & start_members[unit]);
    end
  end

  // STREAM STOP
  logic [9:0]  loss;
  logic [9:0]  stop;
  logic [19:0] stop_lanes;

  always_comb begin
    stop_lanes = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      loss[unit] = flag_mismatch[unit] | ((member_q[unit] & (overrun | ~sts_marker_lock)) != '0);
      stop[unit] = running[unit] & (loss[unit] | drop_config[unit]);
      stop_lanes = stop_lanes | ({20{stop[unit]}} & member_q[unit]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!reset_n_q || stop[unit]) begin
        running[unit] <= 1'b0;
        member_q[unit] <= '0;
      end else if (start[unit]) begin
        running[unit] <= 1'b1;
        member_q[unit] <= start_members[unit];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      stop_lanes_q <= '0;
    end else begin
      stop_lanes_q <= stop_lanes;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      align_loss <= '0;
    end else begin
      align_loss <= stop & loss & ~drop_config;
    end
  end

  // POINTERS AND COUNTS
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n_q) begin
        write_pointer_q[lane] <= '0;
      end else if (write_grant[lane]) begin
        write_pointer_q[lane] <= write_pointer_q[lane] + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n_q) begin
        read_pointer_q[lane] <= '0;
      end else if (start_lanes[lane]) begin
        read_pointer_q[lane] <= marker_address_q[lane];
      end else if (read_issue[lane]) begin
        read_pointer_q[lane] <= read_pointer_q[lane] + 6'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n_q) begin
        unread_q[lane] <= '0;
      end else if (start_lanes[lane]) begin
        unread_q[lane] <= marker_age_q[lane] + 6'd1 + 6'(write_grant[lane]);
      end else if (write_grant[lane] & ~row_taken[lane]) begin
        unread_q[lane] <= unread_q[lane] + 6'd1;
      end else if (~write_grant[lane] & row_taken[lane]) begin
        unread_q[lane] <= unread_q[lane] - 6'd1;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_pointer[6*lane +: 6] = read_pointer_q[lane];
    end
  end

  // MARKER RECORDS
  logic        marker_valid_next [LANES];
  logic [5:0]  marker_age_next [LANES];
  logic        marker_new [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      marker_new[lane] = write_marker[lane];
      marker_valid_next[lane] = ((marker_valid_q[lane] & ~stop_lanes_q[lane]) | marker_new[lane])
                                & sts_marker_lock[lane];
      if (marker_new[lane]) begin
        marker_age_next[lane] = '0;
      end else if (write_grant[lane] && (marker_age_q[lane] != 6'd63)) begin
        marker_age_next[lane] = marker_age_q[lane] + 6'd1;
      end else begin
        marker_age_next[lane] = marker_age_q[lane];
      end
    end
  end

  // marker_ok_q is computed from the next state, so in every cycle it describes
  // marker_valid_q and marker_age_q. A marker expires once its lane has written SKEW_LIMIT
  // further blocks. A start loads marker_age_q + 1 + write_grant into unread_q, which must
  // stay within COUNT_LIMIT, so a marker at START_AGE_LIMIT allows a start only in a cycle
  // in which its lane holds no staged block and so cannot be written.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n_q) begin
        marker_valid_q[lane] <= 1'b0;
        marker_age_q[lane] <= 6'd63;
        marker_ok_q[lane] <= 1'b0;
      end else begin
        marker_valid_q[lane] <= marker_valid_next[lane];
        marker_age_q[lane] <= marker_age_next[lane];
        marker_ok_q[lane] <= marker_valid_next[lane]
                             & ((marker_age_next[lane] < START_AGE_LIMIT)
                                | ((marker_age_next[lane] == START_AGE_LIMIT) & ~staged_next[lane]));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (marker_new[lane]) begin
        marker_address_q[lane] <= write_pointer_q[lane];
      end
    end
  end

  // ROW READY
  // A stream begins a row only when every one of its lanes holds that row.
  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!reset_n_q) begin
        row_ready[unit] <= 1'b0;
      end else begin
        row_ready[unit] <= running[unit] & ((member_q[unit] & ~available) == '0);
      end
    end
  end

endmodule
