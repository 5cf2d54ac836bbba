// Input queue of a stream unit that shows arriving entries at its head in the same cycle.
module stream_queue #(
  parameter int SLOTS = 2,
  parameter int DEPTH = 2,
  parameter int WIDTH = 67
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SLOTS-1:0]            in_valid,   // slot 0 first, so 2'b10 never occurs
  input  logic [SLOTS-1:0][WIDTH-1:0] in_data,
  output logic [SLOTS-1:0]            head_valid,
  output logic [SLOTS-1:0][WIDTH-1:0] head_data,
  input  logic [1:0]                  pop_count,  // taken from the head, in order
  output logic                        busy
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int INDEX_BITS = $clog2(DEPTH);

  // Read and write indices wrap by overflow, which needs a power-of-two depth.
  if (DEPTH != 2 ** INDEX_BITS) begin : g_depth_check
    $error("stream_queue: DEPTH %0d is not a power of two", DEPTH);
  end

  logic [DEPTH-1:0][WIDTH-1:0] entry_q;
  logic [COUNT_BITS-1:0]       count_q;
  logic [INDEX_BITS-1:0]       read_q;
  logic [INDEX_BITS-1:0]       write_q;

  // HEAD VIEW
  logic [1:0] arrival_count;
  logic [1:0] stored_popped;
  logic [1:0] arrivals_popped;

  always_comb begin
    arrival_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      arrival_count = arrival_count + 2'(in_valid[slot]);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (count_q > COUNT_BITS'(slot)) begin
        head_data[slot] = entry_q[INDEX_BITS'(read_q + INDEX_BITS'(slot))];
        head_valid[slot] = 1'b1;
      end else begin
        head_data[slot] = in_data[slot - int'(count_q)];
        head_valid[slot] = in_valid[slot - int'(count_q)];
      end
    end
  end

  always_comb begin
    if (count_q >= COUNT_BITS'(pop_count)) begin
      stored_popped = pop_count;
      arrivals_popped = 2'd0;
    end else begin
      stored_popped = 2'(count_q);
      arrivals_popped = pop_count - 2'(count_q);
    end
  end

  assign busy = (count_q != '0) || (in_valid != '0);

  // STORAGE
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (in_valid[slot] && (2'(slot) >= arrivals_popped)) begin
        entry_q[INDEX_BITS'(write_q + INDEX_BITS'(slot) - INDEX_BITS'(arrivals_popped))] <= in_data[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      count_q <= count_q + COUNT_BITS'(arrival_count) - COUNT_BITS'(pop_count);
      read_q <= INDEX_BITS'(read_q + INDEX_BITS'(stored_popped));
      write_q <= INDEX_BITS'(write_q + INDEX_BITS'(arrival_count) - INDEX_BITS'(arrivals_popped));
    end
  end

endmodule
