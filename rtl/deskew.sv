// Lane deskew: ingress staging, five ring banks, deskew control and the read path to the stream units.
module deskew (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [19:0]   lane_valid,
  input  logic [1319:0] lane_block,
  input  logic [19:0]   lane_marker,
  output logic [19:0]   lane_credit,
  input  logic [19:0]   sts_marker_lock,
  input  logic [1:0]    cfg_octet_40g,
  input  logic [9:0]    cfg_host_enable,
  output logic [19:0]   su_valid,
  output logic [1319:0] su_block,
  output logic [19:0]   su_marker,
  input  logic [19:0]   su_pop,
  output logic [9:0]    stream_aligned,
  output logic [9:0]    align_loss,
  output logic [119:0]  lane_map
);

  localparam int LANES = mlg_pkg::LANES;
  localparam int BANKS = mlg_pkg::BANKS;

  // INGRESS
  logic [19:0]   head_valid;
  logic [1319:0] head_block;
  logic [19:0]   head_marker;
  logic [19:0]   head_aged;
  logic [19:0]   next_valid;
  logic [19:0]   next_aged;
  logic [19:0]   write_grant;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ingress
    lane_ingress u_ingress (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .in_valid    (lane_valid[lane]),
      .in_block    (lane_block[66*lane +: 66]),
      .in_marker   (lane_marker[lane]),
      .grant       (write_grant[lane]),
      .head_valid  (head_valid[lane]),
      .head_block  (head_block[66*lane +: 66]),
      .head_marker (head_marker[lane]),
      .head_aged   (head_aged[lane]),
      .next_valid  (next_valid[lane]),
      .next_aged   (next_aged[lane]),
      .credit      (lane_credit[lane])
    );
  end

  // READ ISSUE
  logic         issue_a_valid;
  logic [3:0]   issue_a_unit;
  logic [4:0]   issue_a_lane;
  logic [4:0]   issue_a_bank;
  logic         issue_a_first;
  logic         issue_b_valid;
  logic [3:0]   issue_b_unit;
  logic [4:0]   issue_b_lane;
  logic [4:0]   issue_b_bank;
  logic         issue_b_first;
  logic         issue_b_second;
  logic [4:0]   read_request;
  logic [9:0]   read_lane;
  logic [29:0]  read_address;
  logic [19:0]  read_issue;
  logic [119:0] read_pointer;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_request[bank] = (issue_a_valid & issue_a_bank[bank]) | (issue_b_valid & issue_b_bank[bank]);
      read_lane[2*bank +: 2] = issue_a_bank[bank] ? issue_a_lane[1:0] : issue_b_lane[1:0];
      read_address[6*bank +: 6] = read_pointer[6*(4*bank + int'(read_lane[2*bank +: 2])) +: 6];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      read_issue[lane] = (issue_a_valid & (issue_a_lane == 5'(lane)))
                         | (issue_b_valid & (issue_b_lane == 5'(lane)));
    end
  end

  // BANKS
  logic [19:0]  write_marker;
  logic [4:0]   bank_blocked;
  logic [339:0] read_data;
  logic [4:0]   map_update;
  logic [9:0]   map_lane;
  logic [29:0]  map_logical;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    deskew_bank u_bank (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .head_valid        (head_valid[4*bank +: 4]),
      .head_block        (head_block[264*bank +: 264]),
      .head_marker       (head_marker[4*bank +: 4]),
      .head_aged         (head_aged[4*bank +: 4]),
      .next_valid        (next_valid[4*bank +: 4]),
      .next_aged         (next_aged[4*bank +: 4]),
      .read_request      (read_request[bank]),
      .read_lane         (read_lane[2*bank +: 2]),
      .read_address      (read_address[6*bank +: 6]),
      .grant             (write_grant[4*bank +: 4]),
      .blocked           (bank_blocked[bank]),
      .read_data         (read_data[68*bank +: 68]),
      .map_update        (map_update[bank]),
      .map_lane          (map_lane[2*bank +: 2]),
      .map_logical       (map_logical[6*bank +: 6])
    );
  end

  assign write_marker = write_grant & head_marker;

  // CONTROL
  logic [9:0]  running;
  logic [9:0]  start;
  logic [99:0] lane_flat;
  logic [1:0]  octet_40g;
  logic [9:0]  unit_live;
  logic [9:0]  row_ready;
  logic [9:0]  row_start;
  logic [9:0]  flag_mismatch;

  deskew_control u_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .sts_marker_lock (sts_marker_lock),
    .cfg_octet_40g   (cfg_octet_40g),
    .cfg_host_enable (cfg_host_enable),
    .write_grant     (write_grant),
    .write_marker    (write_marker),
    .staged_next     (next_valid),
    .map_update      (map_update),
    .map_lane        (map_lane),
    .map_logical     (map_logical),
    .read_issue      (read_issue),
    .row_start       (row_start),
    .flag_mismatch   (flag_mismatch),
    .read_pointer    (read_pointer),
    .running         (running),
    .start           (start),
    .lane_flat       (lane_flat),
    .octet_40g       (octet_40g),
    .unit_live       (unit_live),
    .row_ready       (row_ready),
    .align_loss      (align_loss),
    .lane_map        (lane_map)
  );

  assign stream_aligned = running;

  // READERS
  deskew_reader u_reader (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .running        (running),
    .start          (start),
    .lane_flat      (lane_flat),
    .octet_40g      (octet_40g),
    .unit_live      (unit_live),
    .row_ready      (row_ready),
    .bank_blocked   (bank_blocked),
    .su_pop         (su_pop),
    .row_start      (row_start),
    .issue_a_valid  (issue_a_valid),
    .issue_a_unit   (issue_a_unit),
    .issue_a_lane   (issue_a_lane),
    .issue_a_bank   (issue_a_bank),
    .issue_a_first  (issue_a_first),
    .issue_b_valid  (issue_b_valid),
    .issue_b_unit   (issue_b_unit),
    .issue_b_lane   (issue_b_lane),
    .issue_b_bank   (issue_b_bank),
    .issue_b_first  (issue_b_first),
    .issue_b_second (issue_b_second)
  );

  // READ DATA
  deskew_readout u_readout (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .issue_a_valid  (issue_a_valid),
    .issue_a_unit   (issue_a_unit),
    .issue_a_bank   (issue_a_bank),
    .issue_a_first  (issue_a_first),
    .issue_b_valid  (issue_b_valid),
    .issue_b_unit   (issue_b_unit),
    .issue_b_bank   (issue_b_bank),
    .issue_b_first  (issue_b_first),
    .issue_b_second (issue_b_second),
    .read_data      (read_data),
    .unit_live      (unit_live),
    .su_valid       (su_valid),
    .su_block       (su_block),
    .su_marker      (su_marker),
    .flag_mismatch  (flag_mismatch)
  );

endmodule
