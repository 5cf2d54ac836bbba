// Stream units, elastic buffers and host lanes behind the deskew read path.
module stream_output (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic [19:0]   su_valid,
  input  logic [1319:0] su_block,
  input  logic [19:0]   su_marker,
  output logic [19:0]   su_pop,
  input  logic [1:0]    cfg_octet_40g,
  input  logic [9:0]    cfg_host_enable,
  output logic [659:0]  host_data,
  output logic [9:0]    host_valid,
  input  logic [9:0]    host_credit,
  output logic          host_ready,
  output logic [9:0]    buffer_error
);

  localparam int UNITS = mlg_pkg::HOST_LANES;
  localparam int MODE_HOLD = 8;

  // LOCAL RESET
  // Stream units, elastic pairs and host lanes register the core reset themselves. Keep stops
  // synthesis from merging this copy with theirs.
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // MODE CHANGE
  // A CONTROL change holds the octet disabled for a few cycles, so that blocks of the old stream still
  // in the read path drain through units that are in reset. Reset clears the
  // mode to 10G rather than sampling CONTROL, whose domain may not have been
  // reset yet at power-up, and a 40G setting then counts as a change.
  logic [1:0]      octet_40g_q;
  logic [1:0][3:0] hold_q;
  logic [1:0]      octet_hold;

  always_ff @(posedge core_clk) begin
    for (int octet = 0; octet < 2; octet++) begin
      if (!reset_n_q) begin
        octet_40g_q[octet] <= 1'b0;
        hold_q[octet] <= '0;
      end else if (cfg_octet_40g[octet] != octet_40g_q[octet]) begin
        octet_40g_q[octet] <= cfg_octet_40g[octet];
        hold_q[octet] <= 4'(MODE_HOLD);
      end else if (hold_q[octet] != '0) begin
        hold_q[octet] <= hold_q[octet] - 4'd1;
      end
    end
  end

  assign octet_hold[0] = (hold_q[0] != '0) || (cfg_octet_40g[0] != octet_40g_q[0]);
  assign octet_hold[1] = (hold_q[1] != '0) || (cfg_octet_40g[1] != octet_40g_q[1]);

  // ENABLES
  logic [UNITS-1:0] unit_enable;
  logic [UNITS-1:0] lane_enable;

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (unit >= 8) begin
        unit_enable[unit] = cfg_host_enable[unit];
        lane_enable[unit] = cfg_host_enable[unit];
      end else if (octet_40g_q[unit / 4] && (unit % 4 == 0)) begin
        unit_enable[unit] = !octet_hold[unit / 4] && (cfg_host_enable[unit +: 4] != 4'd0);
        lane_enable[unit] = !octet_hold[unit / 4] && cfg_host_enable[unit];
      end else begin
        unit_enable[unit] = !octet_hold[unit / 4] && !octet_40g_q[unit / 4] && cfg_host_enable[unit];
        lane_enable[unit] = !octet_hold[unit / 4] && cfg_host_enable[unit];
      end
    end
  end

  // HOST READY
  // host_ready drops on the synchronized reset itself, so that it is low three cycles after the pin
  // falls. It rises once the local copy has been released for HOST_READY_DELAY cycles.
  logic [4:0] ready_count_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      ready_count_q <= '0;
    end else if (!host_ready) begin
      ready_count_q <= ready_count_q + 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !reset_n_q) begin
      host_ready <= 1'b0;
    end else if (!host_ready) begin
      host_ready <= (ready_count_q == 5'(mlg_pkg::HOST_READY_DELAY - 1));
    end
  end

  // STREAM UNITS
  logic [UNITS-1:0]         unit_clk;
  logic [UNITS-1:0]         unit_rst_n;
  logic [UNITS-1:0]         queue_rst_n;
  logic [UNITS-1:0]         unit_busy;
  logic [UNITS-1:0][3:0]    unit_out_valid;
  logic [UNITS-1:0][263:0]  unit_out_block;

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    logic wide_mode;

    if ((unit == 0) || (unit == 4)) begin : g_wide
      assign wide_mode = octet_40g_q[unit / 4];
    end else begin : g_narrow
      assign wide_mode = 1'b0;
    end

    stream_gate u_gate (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .enable       (unit_enable[unit]),
      .busy         (unit_busy[unit]),
      .gated_clk    (unit_clk[unit]),
      .domain_rst_n (unit_rst_n[unit]),
      .local_rst_n  (queue_rst_n[unit])
    );

    stream_unit #(
      .UNIT (unit)
    ) u_unit (
      .clk        (unit_clk[unit]),
      .core_rst_n (queue_rst_n[unit]),
      .unit_rst_n (unit_rst_n[unit]),
      .wide_mode  (wide_mode),
      .in_valid   (su_valid[2*unit +: 2]),
      .in_block   (su_block[132*unit +: 132]),
      .in_marker  (su_marker[2*unit +: 2]),
      .pop_count  (su_pop[2*unit +: 2]),
      .busy       (unit_busy[unit]),
      .out_valid  (unit_out_valid[unit]),
      .out_block  (unit_out_block[unit])
    );
  end

  // HOST LANE ROUTING
  // Unit 4m feeds all four lanes of its octet in 40G mode while units 4m+1..4m+3 are held in reset.
  logic [UNITS-1:0]        buffer_valid;
  logic [UNITS-1:0][65:0]  buffer_block;

  always_comb begin
    for (int lane = 0; lane < UNITS; lane++) begin
      if ((lane < 8) && octet_40g_q[lane / 4]) begin
        buffer_valid[lane] = unit_out_valid[lane - lane % 4][lane % 4];
        buffer_block[lane] = unit_out_block[lane - lane % 4][66*(lane % 4) +: 66];
      end else begin
        buffer_valid[lane] = unit_out_valid[lane][0];
        buffer_block[lane] = unit_out_block[lane][65:0];
      end
    end
  end

  // ELASTIC BUFFERS AND HOST LANES
  logic [UNITS-1:0]       lane_clk;
  logic [UNITS-1:0]       lane_rst_n;
  logic [UNITS-1:0][7:0]  credit_count;
  logic [UNITS-1:0]       send_valid;
  logic [UNITS-1:0][65:0] send_block;

  for (genvar lane = 0; lane < UNITS; lane++) begin : g_lane
    stream_gate u_gate (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .scan_en      (scan_en),
      .enable       (lane_enable[lane]),
      .busy         (1'b0),
      .gated_clk    (lane_clk[lane]),
      .domain_rst_n (lane_rst_n[lane]),
      .local_rst_n  ()
    );

    host_lane u_host (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .host_ready   (host_ready),
      .host_credit  (host_credit[lane]),
      .send_valid   (send_valid[lane]),
      .send_block   (send_block[lane]),
      .credit_count (credit_count[lane]),
      .host_valid   (host_valid[lane]),
      .host_data    (host_data[66*lane +: 66])
    );
  end

  for (genvar pair = 0; pair < UNITS / 2; pair++) begin : g_pair
    elastic_pair u_pair (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .lane_clk     (lane_clk[2*pair +: 2]),
      .lane_rst_n   (lane_rst_n[2*pair +: 2]),
      .in_valid     (buffer_valid[2*pair +: 2]),
      .in_block     ({buffer_block[2*pair+1], buffer_block[2*pair]}),
      .credit_count ({credit_count[2*pair+1], credit_count[2*pair]}),
      .send_valid   (send_valid[2*pair +: 2]),
      .send_block   ({send_block[2*pair+1], send_block[2*pair]}),
      .overflow     (buffer_error[2*pair +: 2])
    );
  end

endmodule
