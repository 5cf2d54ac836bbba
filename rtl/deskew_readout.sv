// Read data path from the deskew banks to the stream unit inputs, with the row marker check.
module deskew_readout (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          issue_a_valid,
  input  logic [3:0]    issue_a_unit,
  input  logic [4:0]    issue_a_bank,
  input  logic          issue_a_first,
  input  logic          issue_b_valid,
  input  logic [3:0]    issue_b_unit,
  input  logic [4:0]    issue_b_bank,
  input  logic          issue_b_first,
  input  logic          issue_b_second,
  input  logic [339:0]  read_data,       // bank k at [68*k +: 68]
  input  logic [9:0]    unit_live,
  output logic [19:0]   su_valid,
  output logic [1319:0] su_block,
  output logic [19:0]   su_marker,
  output logic [9:0]    flag_mismatch
);

  localparam int UNITS = mlg_pkg::HOST_LANES;
  localparam int STAGES = 3;

  // LOCAL RESET
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // READ PIPELINE
  // Bank data is on read_data three cycles after the issue registers: the bank's read stage,
  // the macro and the memory's output register.
  logic       a_valid_q [STAGES];
  logic [3:0] a_unit_q [STAGES];
  logic [4:0] a_bank_q [STAGES];
  logic       a_first_q [STAGES];
  logic       b_valid_q [STAGES];
  logic [3:0] b_unit_q [STAGES];
  logic [4:0] b_bank_q [STAGES];
  logic       b_first_q [STAGES];
  logic       b_second_q [STAGES];

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        a_valid_q[stage] <= 1'b0;
        b_valid_q[stage] <= 1'b0;
      end
    end else begin
      a_valid_q[0] <= issue_a_valid;
      b_valid_q[0] <= issue_b_valid;
      for (int stage = 1; stage < STAGES; stage++) begin
        a_valid_q[stage] <= a_valid_q[stage-1];
        b_valid_q[stage] <= b_valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    a_unit_q[0] <= issue_a_unit;
    a_bank_q[0] <= issue_a_bank;
    a_first_q[0] <= issue_a_first;
    b_unit_q[0] <= issue_b_unit;
    b_bank_q[0] <= issue_b_bank;
    b_first_q[0] <= issue_b_first;
    b_second_q[0] <= issue_b_second;
    for (int stage = 1; stage < STAGES; stage++) begin
      a_unit_q[stage] <= a_unit_q[stage-1];
      a_bank_q[stage] <= a_bank_q[stage-1];
      a_first_q[stage] <= a_first_q[stage-1];
      b_unit_q[stage] <= b_unit_q[stage-1];
      b_bank_q[stage] <= b_bank_q[stage-1];
      b_first_q[stage] <= b_first_q[stage-1];
      b_second_q[stage] <= b_second_q[stage-1];
    end
  end

  // READ BUSES
  logic [66:0] a_data;
  logic [66:0] b_data;

  always_comb begin
    a_data = '0;
    b_data = '0;
    for (int bank = 0; bank < 5; bank++) begin
      a_data = a_data | ({67{a_bank_q[STAGES-1][bank]}} & read_data[68*bank +: 67]);
      b_data = b_data | ({67{b_bank_q[STAGES-1][bank]}} & read_data[68*bank +: 67]);
    end
  end

  // SLOT DECODE
  logic [19:0] deliver;
  logic [9:0]  deliver_first;
  logic [1:0]  lead_from_a;       // units 0 and 4 take slot 0 from reader A

  always_comb begin
    deliver = '0;
    deliver_first = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      logic a_here;
      logic b_here;
      a_here = a_valid_q[STAGES-1] & (a_unit_q[STAGES-1] == 4'(unit));
      b_here = b_valid_q[STAGES-1] & (b_unit_q[STAGES-1] == 4'(unit));
      deliver[2*unit] = unit_live[unit] & (a_here | (b_here & ~b_second_q[STAGES-1]));
      deliver[2*unit+1] = unit_live[unit] & b_here & b_second_q[STAGES-1];
      deliver_first[unit] = (a_here & a_first_q[STAGES-1]) | (b_here & b_first_q[STAGES-1]);
    end
  end

  assign lead_from_a[0] = a_valid_q[STAGES-1] & (a_unit_q[STAGES-1] == 4'd0);
  assign lead_from_a[1] = a_valid_q[STAGES-1] & (a_unit_q[STAGES-1] == 4'd4);

  // OUTPUT REGISTERS
  // Even units read on bus A, odd units on bus B, and units 0 and 4 have their own slot 0
  // register because either reader may serve them.
  logic [66:0] bus_a_q;
  logic [66:0] bus_b_q;
  logic [66:0] lead_q [2];
  logic [9:0]  first_q;

  always_ff @(posedge core_clk) begin
    bus_a_q <= a_data;
    bus_b_q <= b_data;
    lead_q[0] <= lead_from_a[0] ? a_data : b_data;
    lead_q[1] <= lead_from_a[1] ? a_data : b_data;
    first_q <= deliver_first;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      su_valid <= '0;
    end else begin
      su_valid <= deliver;
    end
  end

  always_comb begin
    su_block = '0;
    su_marker = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit % 4 == 0 && unit < 8) begin
        su_block[66*(2*unit) +: 66] = lead_q[unit / 4][65:0];
        su_marker[2*unit] = lead_q[unit / 4][66];
        su_block[66*(2*unit+1) +: 66] = bus_b_q[65:0];
        su_marker[2*unit+1] = bus_b_q[66];
      end else if (unit % 2 == 0) begin
        su_block[66*(2*unit) +: 66] = bus_a_q[65:0];
        su_marker[2*unit] = bus_a_q[66];
      end else begin
        su_block[66*(2*unit) +: 66] = bus_b_q[65:0];
        su_marker[2*unit] = bus_b_q[66];
      end
    end
  end

  // ROW MARKER CHECK
  // Every block of a row carries the marker flag of the row's first block.
  logic [9:0] row_flag_q;
  logic [9:0] row_flag;
  logic [9:0] mismatch;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      row_flag[unit] = (su_valid[2*unit] & first_q[unit]) ? su_marker[2*unit] : row_flag_q[unit];
      mismatch[unit] = (su_valid[2*unit] & ~first_q[unit] & (su_marker[2*unit] != row_flag_q[unit]))
                       | (su_valid[2*unit+1] & (su_marker[2*unit+1] != row_flag[unit]));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      row_flag_q <= '0;
      flag_mismatch <= '0;
    end else begin
      row_flag_q <= row_flag;
      flag_mismatch <= mismatch;
    end
  end

endmodule
