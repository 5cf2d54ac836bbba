// Deskew bank holding the rings of four flat lanes, with write arbitration and marker decode.
module deskew_bank (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   head_valid,
  input  logic [263:0] head_block,      // lane i at [66*i +: 66]
  input  logic [3:0]   head_marker,
  input  logic [3:0]   head_aged,
  input  logic [3:0]   next_valid,      // head_valid and head_aged of the next cycle
  input  logic [3:0]   next_aged,
  input  logic         read_request,    // from the issue registers, staged here
  input  logic [1:0]   read_lane,
  input  logic [5:0]   read_address,
  output logic [3:0]   grant,           // lane written in this cycle, from a flop
  output logic         blocked,         // readers must leave this bank alone in the next cycle
  output logic [67:0]  read_data,
  output logic         map_update,
  output logic [1:0]   map_lane,
  output logic [5:0]   map_logical      // {valid, logical lane}
);

  // LOCAL RESET
  // Keep stops synthesis from merging the five identical copies.
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // READ STAGE
  // The issue is registered once more beside the bank. The write grant below takes the issue
  // itself, a cycle ahead, so the port never sees a read and a write together.
  logic       read_request_q;
  logic [7:0] read_address_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      read_request_q <= 1'b0;
    end else begin
      read_request_q <= read_request;
    end
  end

  always_ff @(posedge core_clk) begin
    read_address_q <= {read_lane, read_address};
  end

  // WRITE ARBITRATION
  // The grant is decided a cycle ahead from the heads, the read stage and the rotation as they
  // will be, and registered, so the port, the ingress and deskew control all take it from a flop.
  // Aged heads go first so that a write never waits much beyond the guard.
  logic [3:0] aged_heads;
  logic [3:0] candidates;
  logic [3:0] rotate_mask_q;            // lanes after the last granted one
  logic [3:0] upper_candidates;
  logic [3:0] pick_source;
  logic [3:0] pick;
  logic       grant_next;
  logic [1:0] write_lane;
  logic       write_enable;

  assign aged_heads = next_valid & next_aged;
  assign candidates = (aged_heads != '0) ? aged_heads : next_valid;
  assign upper_candidates = candidates & rotate_mask_q;
  assign pick_source = (upper_candidates != '0) ? upper_candidates : candidates;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      pick[lane] = pick_source[lane] & ~seen;
      seen = seen | pick_source[lane];
    end
  end

  assign grant_next = ~read_request & (next_valid != '0);

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      grant <= '0;
      rotate_mask_q <= '0;
    end else begin
      grant <= grant_next ? pick : 4'b0000;
      if (grant_next) begin
        rotate_mask_q <= {pick[2] | pick[1] | pick[0], pick[1] | pick[0], pick[0], 1'b0};
      end
    end
  end

  assign write_lane = {grant[3] | grant[2], grant[3] | grant[1]};
  assign write_enable = grant != '0;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      blocked <= 1'b0;
    end else begin
      blocked <= (head_valid & head_aged) != '0;
    end
  end

  // MEMORY REQUEST
  logic [65:0] write_block;
  logic        write_marker;
  logic [7:0]  address;

  always_comb begin
    write_block = '0;
    write_marker = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      write_block = write_block | ({66{grant[lane]}} & head_block[66*lane +: 66]);
      write_marker = write_marker | (grant[lane] & head_marker[lane]);
    end
  end

  // Control keeps a second copy of these pointers.
  logic [5:0] write_pointer_q [4];

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!reset_n_q) begin
        write_pointer_q[lane] <= '0;
      end else if (grant[lane]) begin
        write_pointer_q[lane] <= write_pointer_q[lane] + 6'd1;
      end
    end
  end

  always_comb begin
    if (read_request_q) begin
      address = read_address_q;
    end else begin
      address = {write_lane, write_pointer_q[write_lane]};
    end
  end

  // The read stage and the write grant are the memory's input registers, so the wrapper adds none.
  sram_256x68 #(
    .INPUT_REGISTER (0)
  ) u_ring (
    .clk   (core_clk),
    .ce    (read_request_q | write_enable),
    .we    (~read_request_q),
    .addr  (address),
    .wdata ({1'b0, write_marker, write_block}),
    .rdata (read_data)
  );

  // MARKER DECODE
  logic        capture_q;
  logic [1:0]  capture_lane_q;
  logic [57:0] capture_block_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= write_enable & write_marker;
    end
  end

  always_ff @(posedge core_clk) begin
    if (write_enable & write_marker) begin
      capture_lane_q <= write_lane;
      capture_block_q <= write_block[57:0];
    end
  end

  assign map_update = capture_q;
  assign map_lane = capture_lane_q;
  assign map_logical = mlg_pkg::marker_lane({8'd0, capture_block_q});

endmodule
