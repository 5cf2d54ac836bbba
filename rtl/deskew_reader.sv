// Two deskew readers with rotating priority over the stream units and per-unit credits.
module deskew_reader (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [9:0]   running,
  input  logic [9:0]   start,
  input  logic [99:0]  lane_flat,       // logical lane L sits on flat lane [5L +: 5]
  input  logic [1:0]   octet_40g,
  input  logic [9:0]   unit_live,
  input  logic [9:0]   row_ready,
  input  logic [4:0]   bank_blocked,
  input  logic [19:0]  su_pop,
  output logic [9:0]   row_start,       // rows begun by the previous choice
  output logic         issue_a_valid,
  output logic [3:0]   issue_a_unit,
  output logic [4:0]   issue_a_lane,    // flat lane
  output logic [4:0]   issue_a_bank,    // one-hot
  output logic         issue_a_first,   // first block of a row
  output logic         issue_b_valid,
  output logic [3:0]   issue_b_unit,
  output logic [4:0]   issue_b_lane,
  output logic [4:0]   issue_b_bank,
  output logic         issue_b_first,
  output logic         issue_b_second   // slot 1 behind reader A's block of the same unit
);

  localparam int UNITS = mlg_pkg::HOST_LANES;

  // LOCAL RESET
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // Reader A serves the even units, reader B the odd units and units 0 and 4, which also
  // take the second block of a 40G pair behind reader A.
  localparam int B_UNIT [7] = '{1, 3, 5, 7, 9, 0, 4};
  localparam int WIDE_ORDER [8] = '{0, 2, 4, 6, 1, 3, 5, 7};

  function automatic logic [7:0] rotate_pick(input logic [7:0] request, input logic [7:0] mask);
    logic [7:0] source;
    logic [7:0] pick;
    logic seen;
    source = ((request & mask) != '0) ? (request & mask) : request;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      pick[i] = source[i] & ~seen;
      seen = seen | source[i];
    end
    return pick;
  endfunction

  function automatic logic [7:0] above(input logic [7:0] pick);
    logic [7:0] mask;
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 8; i++) begin
      mask[i] = seen;
      seen = seen | pick[i];
    end
    return mask;
  endfunction

  function automatic logic [4:0] bank_of(input logic [4:0] lane);
    return 5'(1) << lane[4:2];
  endfunction

  // ROW QUEUES
  // Each unit keeps the flat lanes of its row in read order and rotates them as it reads.
  // A 10G row on a 40G-capable unit fills all eight entries with the lane pair repeated.
  logic [4:0] queue_lane_q [UNITS][8];
  logic [4:0] queue_bank_q [UNITS][8];
  logic [7:0] queue_differs_q [2];        // entry p and p+1 on different banks, units 0 and 4
  logic [2:0] position_q [UNITS];
  logic [1:0] wide_q;                     // unit 4m runs a 40G stream
  logic [9:0] wide;
  logic [9:0] credit_one;                 // a read may be issued
  logic [9:0] credit_two;                 // a 40G pair may be issued
  logic [1:0] taken [UNITS];

  // CANDIDATES
  logic [9:0] ready;
  logic [9:0] pair_ready;

  assign wide = {5'b00000, wide_q[1], 3'b000, wide_q[0]};

  always_comb begin
    pair_ready = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      ready[unit] = running[unit] & ((position_q[unit] != '0) | row_ready[unit]) & credit_one[unit]
                    & ((queue_bank_q[unit][0] & bank_blocked) == '0);
    end
    for (int octet = 0; octet < 2; octet++) begin
      pair_ready[4*octet] = wide_q[octet] & (position_q[4*octet] != 3'd7) & credit_two[4*octet]
                            & queue_differs_q[octet][0] & ((queue_bank_q[4*octet][1] & bank_blocked) == '0);
    end
  end

  // READER A
  logic [7:0] a_request;
  logic [7:0] a_mask_q;
  logic [7:0] a_pick;
  logic       a_any;
  logic [4:0] a_bank;
  logic       pair;

  always_comb begin
    a_request = '0;
    for (int i = 0; i < 5; i++) begin
      a_request[i] = ready[2*i];
    end
  end

  assign a_pick = rotate_pick(a_request, a_mask_q);
  assign a_any = a_request != '0;

  always_comb begin
    a_bank = '0;
    for (int i = 0; i < 5; i++) begin
      a_bank = a_bank | ({5{a_pick[i]}} & queue_bank_q[2*i][0]);
    end
  end

  assign pair = (a_pick[0] & pair_ready[0]) | (a_pick[2] & pair_ready[4]);

  // READER B
  // One pick is made for every bank that reader A might take, so the bank compare stays off
  // the path through reader A's priority logic.
  logic [7:0] b_request;
  logic [7:0] b_mask_q;
  logic [7:0] b_pick_free;
  logic [7:0] b_pick_bank [5];
  logic [7:0] b_pick;
  logic       b_any;

  always_comb begin
    b_request = '0;
    for (int j = 0; j < 7; j++) begin
      b_request[j] = ready[B_UNIT[j]];
    end
  end

  assign b_pick_free = rotate_pick(b_request, b_mask_q);

  always_comb begin
    for (int bank = 0; bank < 5; bank++) begin
      logic [7:0] request;
      request = '0;
      for (int j = 0; j < 7; j++) begin
        request[j] = b_request[j] & ~queue_bank_q[B_UNIT[j]][0][bank];
      end
      b_pick_bank[bank] = rotate_pick(request, b_mask_q);
    end
  end

  always_comb begin
    if (pair) begin
      b_pick = '0;
    end else if (!a_any) begin
      b_pick = b_pick_free;
    end else begin
      b_pick = '0;
      for (int bank = 0; bank < 5; bank++) begin
        b_pick = b_pick | ({8{a_bank[bank]}} & b_pick_bank[bank]);
      end
    end
  end

  assign b_any = b_pick != '0;

  // BLOCKS TAKEN PER UNIT
  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      taken[unit] = '0;
    end
    for (int i = 0; i < 5; i++) begin
      taken[2*i] = 2'(a_pick[i]);
    end
    taken[0] = taken[0] + 2'(a_pick[0] & pair_ready[0]);
    taken[4] = taken[4] + 2'(a_pick[2] & pair_ready[4]);
    for (int j = 0; j < 7; j++) begin
      taken[B_UNIT[j]] = taken[B_UNIT[j]] | 2'(b_pick[j]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      a_mask_q <= '0;
      b_mask_q <= '0;
    end else begin
      if (a_any) begin
        a_mask_q <= above(a_pick);
      end
      if (b_any) begin
        b_mask_q <= above(b_pick);
      end
    end
  end

  // ISSUE REGISTERS
  logic [3:0] a_unit;
  logic [4:0] a_lane;
  logic       a_first;
  logic [3:0] b_unit;
  logic [4:0] b_lane;
  logic [4:0] b_bank;
  logic       b_first;

  always_comb begin
    a_unit = '0;
    a_lane = '0;
    a_first = 1'b0;
    for (int i = 0; i < 5; i++) begin
      a_unit = a_unit | ({4{a_pick[i]}} & 4'(2*i));
      a_lane = a_lane | ({5{a_pick[i]}} & queue_lane_q[2*i][0]);
      a_first = a_first | (a_pick[i] & (position_q[2*i] == '0));
    end
  end

  always_comb begin
    if (pair) begin
      b_unit = a_unit;
      b_lane = ({5{a_pick[0]}} & queue_lane_q[0][1]) | ({5{a_pick[2]}} & queue_lane_q[4][1]);
      b_bank = ({5{a_pick[0]}} & queue_bank_q[0][1]) | ({5{a_pick[2]}} & queue_bank_q[4][1]);
      b_first = 1'b0;
    end else begin
      b_unit = '0;
      b_lane = '0;
      b_bank = '0;
      b_first = 1'b0;
      for (int j = 0; j < 7; j++) begin
        b_unit = b_unit | ({4{b_pick[j]}} & 4'(B_UNIT[j]));
        b_lane = b_lane | ({5{b_pick[j]}} & queue_lane_q[B_UNIT[j]][0]);
        b_bank = b_bank | ({5{b_pick[j]}} & queue_bank_q[B_UNIT[j]][0]);
        b_first = b_first | (b_pick[j] & (position_q[B_UNIT[j]] == '0));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      issue_a_valid <= 1'b0;
      issue_b_valid <= 1'b0;
    end else begin
      issue_a_valid <= a_any;
      issue_b_valid <= pair | b_any;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_a_unit <= a_unit;
    issue_a_lane <= a_lane;
    issue_a_bank <= a_bank;
    issue_a_first <= a_first;
    issue_b_unit <= b_unit;
    issue_b_lane <= b_lane;
    issue_b_bank <= b_bank;
    issue_b_first <= b_first;
    issue_b_second <= pair;
  end

  // UNIT STATE
  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!reset_n_q) begin
        row_start[unit] <= 1'b0;
      end else begin
        row_start[unit] <= (taken[unit] != '0) & (position_q[unit] == '0);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!reset_n_q || start[unit]) begin
        position_q[unit] <= '0;
      end else if (wide[unit]) begin
        position_q[unit] <= position_q[unit] + 3'(taken[unit]);
      end else begin
        position_q[unit] <= {2'b00, position_q[unit][0] ^ taken[unit][0]};
      end
    end
  end

  // CREDITS
  // Units 0 and 4 keep no more than two reads outstanding while they carry a 10G stream,
  // the same as the other units, which bounds the bursts that reach an elastic write queue.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_credit
    localparam int DEPTH = mlg_pkg::su_queue_depth(unit);
    localparam int BITS = $clog2(DEPTH + 1);

    logic [BITS-1:0] credit_q;

    always_ff @(posedge core_clk) begin
      if (!reset_n_q || !unit_live[unit]) begin
        credit_q <= BITS'(DEPTH);
      end else begin
        credit_q <= credit_q - BITS'(taken[unit]) + BITS'(su_pop[2*unit +: 2]);
      end
    end

    if (DEPTH > 2) begin : g_wide
      assign credit_one[unit] = wide[unit] ? (credit_q != '0) : (credit_q > BITS'(DEPTH - 2));
      assign credit_two[unit] = credit_q > BITS'(1);
    end else begin : g_narrow
      assign credit_one[unit] = credit_q != '0;
      assign credit_two[unit] = 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int octet = 0; octet < 2; octet++) begin
      if (!reset_n_q) begin
        wide_q[octet] <= 1'b0;
      end else if (start[4*octet]) begin
        wide_q[octet] <= octet_40g[octet];
      end
    end
  end

  // Narrow units swap their two entries on every block read.
  always_ff @(posedge core_clk) begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if ((unit % 4 != 0) || (unit >= 8)) begin
        if (start[unit]) begin
          queue_lane_q[unit][0] <= lane_flat[5*(2*unit) +: 5];
          queue_lane_q[unit][1] <= lane_flat[5*(2*unit+1) +: 5];
          queue_bank_q[unit][0] <= bank_of(lane_flat[5*(2*unit) +: 5]);
          queue_bank_q[unit][1] <= bank_of(lane_flat[5*(2*unit+1) +: 5]);
        end else if (taken[unit][0]) begin
          queue_lane_q[unit][0] <= queue_lane_q[unit][1];
          queue_lane_q[unit][1] <= queue_lane_q[unit][0];
          queue_bank_q[unit][0] <= queue_bank_q[unit][1];
          queue_bank_q[unit][1] <= queue_bank_q[unit][0];
        end
      end
    end
  end

  // Units 0 and 4 rotate by the number of blocks read, zero to two.
  logic [4:0] load_lane [UNITS][8];

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int entry = 0; entry < 8; entry++) begin
        load_lane[unit][entry] = lane_flat[5*(2*unit + entry % 2) +: 5];
        if ((unit % 4 == 0) && (unit < 8) && octet_40g[unit / 4]) begin
          load_lane[unit][entry] = lane_flat[5*(2*unit + WIDE_ORDER[entry]) +: 5];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int octet = 0; octet < 2; octet++) begin
      for (int entry = 0; entry < 8; entry++) begin
        if (start[4*octet]) begin
          queue_lane_q[4*octet][entry] <= load_lane[4*octet][entry];
          queue_bank_q[4*octet][entry] <= bank_of(load_lane[4*octet][entry]);
          queue_differs_q[octet][entry] <= load_lane[4*octet][entry][4:2]
                                             != load_lane[4*octet][(entry+1)%8][4:2];
        end else if (taken[4*octet] == 2'd1) begin
          queue_lane_q[4*octet][entry] <= queue_lane_q[4*octet][(entry+1)%8];
          queue_bank_q[4*octet][entry] <= queue_bank_q[4*octet][(entry+1)%8];
          queue_differs_q[octet][entry] <= queue_differs_q[octet][(entry+1)%8];
        end else if (taken[4*octet] == 2'd2) begin
          queue_lane_q[4*octet][entry] <= queue_lane_q[4*octet][(entry+2)%8];
          queue_bank_q[4*octet][entry] <= queue_bank_q[4*octet][(entry+2)%8];
          queue_differs_q[octet][entry] <= queue_differs_q[octet][(entry+2)%8];
        end
      end
    end
  end

endmodule
