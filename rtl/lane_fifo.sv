// Asynchronous lane FIFO with Gray pointers on the middle codes and a flush handshake per side.
module lane_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 67
) (
  input  logic             write_clk,       // may be gated
  input  logic             write_free_clk,  // same clock, never gated
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_busy,      // write side needs its clock for the flush

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int CODES = 2 * DEPTH;
  localparam int POINTER_BITS = $clog2(CODES);
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int OFFSET = ((1 << POINTER_BITS) - CODES) / 2;
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(OFFSET);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(OFFSET + CODES - 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);
  localparam logic [POINTER_BITS:0] FULL_AHEAD = (POINTER_BITS + 1)'(DEPTH);
  localparam logic [POINTER_BITS:0] FULL_BEHIND = (POINTER_BITS + 1)'(-DEPTH);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] code);
    logic [POINTER_BITS-1:0] count;
    count[POINTER_BITS-1] = code[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      count[i] = count[i+1] ^ code[i];
    end
    return count;
  endfunction

  // STORAGE
  logic [WIDTH-1:0] entries [DEPTH];

  // POINTERS AND HANDSHAKE
  logic                    write_request;
  logic                    write_acknowledge;
  logic                    write_clear;
  logic                    write_active;
  logic                    read_request_seen;
  logic                    read_acknowledge_seen;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] write_count;
  logic [POINTER_BITS-1:0] write_gray;
  logic [INDEX_BITS-1:0]   write_index;
  logic [POINTER_BITS-1:0] read_count_seen;
  logic [POINTER_BITS:0]   occupancy;
  logic                    full;
  logic                    write_take;
  logic [POINTER_BITS-1:0] write_count_next;
  logic                    read_request;
  logic                    read_acknowledge;
  logic                    read_clear;
  logic                    read_active;
  logic                    write_request_seen;
  logic                    write_acknowledge_seen;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_count;
  logic [POINTER_BITS-1:0] read_gray;
  logic [INDEX_BITS-1:0]   read_index;
  logic                    empty;
  logic                    read_take;
  logic [POINTER_BITS-1:0] read_count_next;

  // WRITE SIDE HANDSHAKE
  // Synchronizers run on the free clock so that a read-side request is seen while the lane clock is stopped.
  sync_cell u_read_request_sync (
    .clk (write_free_clk),
    .d   (read_request),
    .q   (read_request_seen)
  );

  sync_cell u_read_acknowledge_sync (
    .clk (write_free_clk),
    .d   (read_acknowledge),
    .q   (read_acknowledge_seen)
  );

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_read_pointer_sync
    sync_cell u_sync (
      .clk (write_free_clk),
      .d   (read_gray[b]),
      .q   (read_gray_seen[b])
    );
  end

  lane_flush u_write_flush (
    .clk               (write_clk),
    .own_reset         (~write_rst_n),
    .other_request     (read_request_seen),
    .other_acknowledge (read_acknowledge_seen),
    .request           (write_request),
    .acknowledge       (write_acknowledge),
    .clear             (write_clear),
    .active            (write_active),
    .busy              (write_busy)
  );

  // WRITE POINTER
  assign read_count_seen = from_gray(read_gray_seen);
  assign occupancy = {1'b0, write_count} - {1'b0, read_count_seen};
  assign full = (occupancy == FULL_AHEAD) | (occupancy == FULL_BEHIND);

  // A block that finds the FIFO full is dropped, because the lane cannot stall.
  assign write_take = write_valid & write_active & ~full;

  assign write_count_next = (write_count == LAST) ? FIRST : write_count + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_count <= FIRST;
      write_gray <= to_gray(FIRST);
    end else if (write_take) begin
      write_count <= write_count_next;
      write_gray <= to_gray(write_count_next);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_take) begin
      entries[write_index] <= write_data;
    end
  end

  // READ SIDE HANDSHAKE
  sync_cell u_write_request_sync (
    .clk (read_clk),
    .d   (write_request),
    .q   (write_request_seen)
  );

  sync_cell u_write_acknowledge_sync (
    .clk (read_clk),
    .d   (write_acknowledge),
    .q   (write_acknowledge_seen)
  );

  for (genvar b = 0; b < POINTER_BITS; b++) begin : g_write_pointer_sync
    sync_cell u_sync (
      .clk (read_clk),
      .d   (write_gray[b]),
      .q   (write_gray_seen[b])
    );
  end

  lane_flush u_read_flush (
    .clk               (read_clk),
    .own_reset         (~read_rst_n),
    .other_request     (write_request_seen),
    .other_acknowledge (write_acknowledge_seen),
    .request           (read_request),
    .acknowledge       (read_acknowledge),
    .clear             (read_clear),
    .active            (read_active),
    .busy              ()
  );

  // READ POINTER
  // The FIFO is empty when the synchronized write code equals the read code. Comparing the codes directly is
  // the same test as comparing decoded counts, and keeps the decision to one compare after the synchronizer.
  assign empty = (write_gray_seen == read_gray);
  assign read_take = read_active & read_ready & ~empty;

  assign read_count_next = (read_count == LAST) ? FIRST : read_count + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_count <= FIRST;
      read_gray <= to_gray(FIRST);
    end else if (read_take) begin
      read_count <= read_count_next;
      read_gray <= to_gray(read_count_next);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge read_clk) begin
    read_valid <= read_take;
  end

  always_ff @(posedge read_clk) begin
    if (read_take) begin
      read_data <= entries[read_index];
    end
  end

  // ENTRY INDEX
  // A power-of-two depth takes the index from the count, any other depth keeps a separate index counter.
  if ((1 << INDEX_BITS) == DEPTH) begin : g_index_from_count
    assign write_index = write_count[INDEX_BITS-1:0];
    assign read_index = read_count[INDEX_BITS-1:0];
  end else begin : g_index_counter
    always_ff @(posedge write_clk) begin
      if (write_clear) begin
        write_index <= '0;
      end else if (write_take) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
    end

    always_ff @(posedge read_clk) begin
      if (read_clear) begin
        read_index <= '0;
      end else if (read_take) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
    end
  end

endmodule
