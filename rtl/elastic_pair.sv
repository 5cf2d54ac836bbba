// Elastic buffer for two host lanes sharing one 256 x 68 memory, with write queues and write-through.
module elastic_pair (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [1:0]   lane_clk,       // gated read side clocks
  input  logic [1:0]   lane_rst_n,
  input  logic [1:0]   in_valid,
  input  logic [131:0] in_block,
  input  logic [15:0]  credit_count,   // host credits held by each lane
  output logic [1:0]   send_valid,     // loads the host register this cycle
  output logic [131:0] send_block,
  output logic [1:0]   overflow
);

  // Three entries cover two 10G lanes that both queue while each of their units sends a block, an
  // inserted idle and a further block in consecutive cycles. A 40G octet leaves at most two writes
  // waiting in a lane queue, around a marker row, whose markers go out beside the data.
  localparam int QUEUE_DEPTH = 3;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [QUEUE_BITS-1:0] QUEUE_LAST = QUEUE_BITS'(QUEUE_DEPTH - 1);
  localparam logic [7:0] LANE_CAPACITY = 8'(mlg_pkg::ELASTIC_DEPTH);

  // LOCAL RESET
  // Keep stops synthesis from merging the five identical copies.
  logic reset_n_q;

  (* keep *)
  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // LANE STATE
  logic [1:0][QUEUE_DEPTH-1:0][65:0] queue_q;
  logic [1:0][COUNT_BITS-1:0]        queue_count_q;
  logic [1:0][QUEUE_BITS-1:0]        queue_head_q;
  logic [1:0][6:0]                   write_pointer_q;
  logic [1:0][6:0]                   read_pointer_q;
  logic [1:0][7:0]                   stored_q;      // in memory, read not yet issued
  logic [1:0][7:0]                   held_q;        // queued plus stored
  logic [1:0][2:0]                   pipeline_q;    // reads in flight, bit 2 returns this cycle

  // SRAM
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [67:0] sram_wdata;
  logic [67:0] sram_rdata;

  sram_256x68 u_sram (
    .clk   (core_clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // LANE DECISIONS
  logic [1:0] empty;
  logic [1:0] unspent;
  logic [1:0] through;
  logic [1:0] room;
  logic [1:0] enqueue;
  logic [1:0] write_request;
  logic [1:0] read_request;
  logic [1:0] write_grant;
  logic [1:0] read_grant;
  logic [1:0] in_flight0;
  logic [1:0] in_flight1;

  // A block may pass straight to the host register only when nothing older is queued, stored or being read.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      in_flight0[lane] = pipeline_q[lane][0] ^ pipeline_q[lane][1] ^ pipeline_q[lane][2];
      in_flight1[lane] = (pipeline_q[lane][0] & pipeline_q[lane][1]) | (pipeline_q[lane][2] & (pipeline_q[lane][0] | pipeline_q[lane][1]));
      unspent[lane] = credit_count[8*lane +: 8] > 8'({in_flight1[lane], in_flight0[lane]});
      empty[lane] = (held_q[lane] == 8'd0) && (pipeline_q[lane] == 3'd0);
      through[lane] = lane_rst_n[lane] && in_valid[lane] && empty[lane] && (credit_count[8*lane +: 8] != 8'd0);
      room[lane] = (queue_count_q[lane] != COUNT_BITS'(QUEUE_DEPTH)) && (held_q[lane] != LANE_CAPACITY);
      enqueue[lane] = lane_rst_n[lane] && in_valid[lane] && !through[lane] && room[lane];
      overflow[lane] = lane_rst_n[lane] && in_valid[lane] && !through[lane] && !room[lane];
      write_request[lane] = lane_rst_n[lane] && (queue_count_q[lane] != '0);
      read_request[lane] = lane_rst_n[lane] && (stored_q[lane] != 8'd0) && unspent[lane];
    end
  end

  // PORT ARBITRATION
  logic turn_q;   // lane favoured when both ask

  always_comb begin
    write_grant = '0;
    read_grant = '0;
    if (write_request == 2'b11) begin
      write_grant[turn_q] = 1'b1;
    end else if (write_request != 2'b00) begin
      write_grant = write_request;
    end else if (read_request == 2'b11) begin
      read_grant[turn_q] = 1'b1;
    end else begin
      read_grant = read_request;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      turn_q <= 1'b0;
    end else if ((write_grant | read_grant) != 2'b00) begin
      turn_q <= write_grant[0] | read_grant[0];
    end
  end

  logic grant_lane;

  assign grant_lane = write_grant[1] | read_grant[1];
  assign sram_ce = (write_grant | read_grant) != 2'b00;
  assign sram_we = write_grant != 2'b00;
  assign sram_addr = {grant_lane, write_grant[grant_lane] ? write_pointer_q[grant_lane] : read_pointer_q[grant_lane]};
  assign sram_wdata = {2'b00, queue_q[grant_lane][queue_head_q[grant_lane]]};

  // LANE REGISTERS
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [QUEUE_DEPTH-1:0][65:0] entry_q;
    logic [COUNT_BITS-1:0]        count_q;
    logic [QUEUE_BITS-1:0]        head_q;
    logic [QUEUE_BITS-1:0]        tail_q;
    logic [6:0]                   write_q;
    logic [6:0]                   read_q;
    logic [7:0]                   stored_count_q;
    logic [7:0]                   held_count_q;
    logic [2:0]                   reads_q;

    always_ff @(posedge lane_clk[lane]) begin
      if (enqueue[lane]) begin
        entry_q[tail_q] <= in_block[66*lane +: 66];
      end
    end

    always_ff @(posedge lane_clk[lane]) begin
      if (!lane_rst_n[lane]) begin
        count_q <= '0;
        head_q <= '0;
        tail_q <= '0;
        write_q <= '0;
        read_q <= '0;
        stored_count_q <= '0;
        held_count_q <= '0;
        reads_q <= '0;
      end else begin
        count_q <= count_q + COUNT_BITS'(enqueue[lane]) - COUNT_BITS'(write_grant[lane]);
        if (enqueue[lane]) begin
          tail_q <= (tail_q == QUEUE_LAST) ? '0 : tail_q + 1'b1;
        end
        if (write_grant[lane]) begin
          head_q <= (head_q == QUEUE_LAST) ? '0 : head_q + 1'b1;
          write_q <= write_q + 7'd1;
        end
        if (read_grant[lane]) begin
          read_q <= read_q + 7'd1;
        end
        stored_count_q <= stored_count_q + 8'(write_grant[lane]) - 8'(read_grant[lane]);
        held_count_q <= held_count_q + 8'(enqueue[lane]) - 8'(read_grant[lane]);
        reads_q <= {reads_q[1:0], read_grant[lane]};
      end
    end

    assign queue_q[lane] = entry_q;
    assign queue_count_q[lane] = count_q;
    assign queue_head_q[lane] = head_q;
    assign write_pointer_q[lane] = write_q;
    assign read_pointer_q[lane] = read_q;
    assign stored_q[lane] = stored_count_q;
    assign held_q[lane] = held_count_q;
    assign pipeline_q[lane] = reads_q;

    assign send_valid[lane] = through[lane] || (lane_rst_n[lane] && reads_q[2]);
    assign send_block[66*lane +: 66] = reads_q[2] ? sram_rdata[65:0] : in_block[66*lane +: 66];
  end

endmodule
