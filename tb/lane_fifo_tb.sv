// Unit test of lane_fifo at depths 6 and 12 with unrelated write and read clocks.
`timescale 1ns / 1fs

module lane_fifo_tb;

  localparam int CASES = 2;
  localparam int WIDTH = 67;
  localparam int MAX_BLOCKS = 1 << 16;
  localparam int MAX_FLUSHES = 64;
  localparam realtime RUN_TIME = 80_000.0;
  localparam realtime TIMEOUT = 200_000.0;

  logic [CASES-1:0] case_done;
  int               case_errors [CASES];
  string            case_reason [CASES];

  // PER DEPTH
  for (genvar index = 0; index < CASES; index++) begin : g_case
    localparam int DEPTH = (index == 0) ? 6 : 12;
    localparam int CODES = 2 * DEPTH;
    localparam int POINTER_BITS = $clog2(CODES);
    localparam int OFFSET = ((1 << POINTER_BITS) - CODES) / 2;
    localparam realtime WRITE_HALF = (index == 0) ? 3.1027 / 2.0 : 3.1033 / 2.0;
    localparam realtime READ_HALF = (index == 0) ? 1.0003 / 2.0 : 0.9997 / 2.0;
    localparam realtime WINDOW = 40.0 * 2.0 * WRITE_HALF + 40.0 * 2.0 * READ_HALF;

    // Pointer code of step p: the middle of the reflected Gray code.
    function automatic logic [POINTER_BITS-1:0] code(input int step);
      int value;
      value = step + OFFSET;
      return POINTER_BITS'(value ^ (value >> 1));
    endfunction

    function automatic int step_of(input logic [POINTER_BITS-1:0] pointer);
      for (int step = 0; step < CODES; step++) begin
        if (code(step) === pointer) begin
          return step;
        end
      end
      return -1;
    endfunction

    function automatic logic [WIDTH-1:0] pattern(input int number);
      logic [31:0] value;
      value = 32'(number);
      return {^value[7:0], value[1:0], ~value, value};
    endfunction

    // CLOCKS
    logic write_clk = 1'b0;
    logic read_clk = 1'b0;

    initial begin
      #(0.37 * real'(index + 1));
      forever #(WRITE_HALF) write_clk = ~write_clk;
    end

    initial begin
      #(0.11 * real'(index + 2));
      forever #(READ_HALF) read_clk = ~read_clk;
    end

    // DUT
    logic             write_rst_n = 1'b0;
    logic             write_valid = 1'b0;
    logic [WIDTH-1:0] write_data = '0;
    logic             write_busy;
    logic             read_rst_n = 1'b0;
    logic             read_ready = 1'b0;
    logic             read_valid;
    logic [WIDTH-1:0] read_data;

    lane_fifo #(
      .DEPTH (DEPTH),
      .WIDTH (WIDTH)
    ) dut (
      .write_clk      (write_clk),
      .write_free_clk (write_clk),
      .write_rst_n    (write_rst_n),
      .write_valid    (write_valid),
      .write_data     (write_data),
      .write_busy     (write_busy),
      .read_clk       (read_clk),
      .read_rst_n     (read_rst_n),
      .read_ready     (read_ready),
      .read_valid     (read_valid),
      .read_data      (read_data)
    );

    // BOOKKEEPING
    int      errors = 0;
    string   first_reason = "";
    realtime pushed_time [MAX_BLOCKS];
    bit      delivered [MAX_BLOCKS];
    int      next_number = 0;
    int      epoch_first = 0;
    int      last_read = -1;
    int      read_total = 0;
    realtime flush_start [MAX_FLUSHES];
    realtime flush_end [MAX_FLUSHES];
    int      flush_pushes [MAX_FLUSHES];
    int      flushes = 0;
    bit      pause = 1'b1;
    int      push_percent = 80;
    int      read_percent = 100;
    int      write_wraps = 0;
    int      read_wraps = 0;

    function automatic void fail(input string reason);
      errors++;
      if (errors == 1) begin
        first_reason = $sformatf("depth %0d: %s", DEPTH, reason);
      end
      if (errors <= 10) begin
        $display("depth %0d, %0.3f ns: %s", DEPTH, $realtime, reason);
      end
    endfunction

    function automatic bit in_flush(input realtime now);
      for (int k = 0; k < flushes; k++) begin
        if (now >= flush_start[k] && now <= flush_end[k]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // WRITER
    // The writer never overfills: it counts as still stored every block that
    // it has not seen read 4 write cycles ago, which is older than what the
    // write side itself knows through its synchronizer.
    int last_read_history [4] = '{-1, -1, -1, -1};

    always @(posedge write_clk) begin
      int oldest;
      if (write_valid) begin
        pushed_time[next_number] = $realtime;
        next_number++;
        if (in_flush($realtime) && flushes > 0) begin
          flush_pushes[flushes-1]++;
        end
      end
      oldest = (last_read_history[3] + 1 > epoch_first) ? last_read_history[3] + 1 : epoch_first;
      last_read_history[3] = last_read_history[2];
      last_read_history[2] = last_read_history[1];
      last_read_history[1] = last_read_history[0];
      last_read_history[0] = last_read;
      if (!pause && write_rst_n && next_number - oldest < DEPTH
          && $urandom_range(99) < push_percent && next_number + 1 < MAX_BLOCKS) begin
        write_valid <= 1'b1;
        write_data <= pattern(next_number);
      end else begin
        write_valid <= 1'b0;
      end
    end

    // READER
    always @(posedge read_clk) begin
      int number;
      read_ready <= ($urandom_range(99) < read_percent);
      if ($realtime > flush_end[0]) begin
        if ($isunknown(read_valid)) begin
          fail("read_valid unknown");
        end else if (read_valid) begin
          number = int'(read_data[31:0]);
          if (number < 0 || number >= next_number) begin
            fail($sformatf("read block %0d that was never written", number));
          end else if (read_data !== pattern(number)) begin
            fail($sformatf("block %0d read with corrupted data %h", number, read_data));
          end else if (number <= last_read) begin
            fail($sformatf("block %0d read after block %0d (duplicate or reordered)", number, last_read));
          end else begin
            for (int k = 0; k < flushes; k++) begin
              if ($realtime > flush_end[k] && pushed_time[number] < flush_end[k]) begin
                fail($sformatf("block %0d written before flush %0d ended was read after it (stale)", number, k));
              end
            end
            delivered[number] = 1'b1;
            last_read = number;
            read_total++;
          end
        end
      end
    end

    // POINTER WATCH
    // Every step must move to the next code of the sequence and change one bit.
    // A jump back to the first code is allowed only inside a flush.
    logic [POINTER_BITS-1:0] write_pointer_seen;
    logic [POINTER_BITS-1:0] read_pointer_seen;

    function automatic int check_pointer(input string name, input logic [POINTER_BITS-1:0] old_code,
                                         input logic [POINTER_BITS-1:0] new_code);
      int step;
      if ($isunknown(old_code) || $isunknown(new_code) || old_code === new_code) begin
        return 0;
      end
      if (new_code === code(0) && in_flush($realtime)) begin
        return 0;
      end
      step = step_of(old_code);
      if (step < 0 || step_of(new_code) < 0) begin
        fail($sformatf("%s pointer %b -> %b leaves the code set", name, old_code, new_code));
        return 0;
      end
      if (new_code === code((step + 1) % CODES)) begin
        if ($countones(old_code ^ new_code) != 1) begin
          fail($sformatf("%s pointer step %b -> %b changes %0d bits", name, old_code, new_code, $countones(old_code ^ new_code)));
        end
        return (step == CODES - 1) ? 1 : 0;
      end
      fail($sformatf("%s pointer jumped %b -> %b outside a flush", name, old_code, new_code));
      return 0;
    endfunction

    always @(posedge write_clk) begin
      write_wraps += check_pointer("write", write_pointer_seen, dut.write_gray);
      write_pointer_seen = dut.write_gray;
    end

    always @(posedge read_clk) begin
      read_wraps += check_pointer("read", read_pointer_seen, dut.read_gray);
      read_pointer_seen = dut.read_gray;
    end

    // SIDE RESETS
    task automatic write_reset(input int cycles);
      flush_start[flushes] = $realtime;
      flush_pushes[flushes] = 0;
      flush_end[flushes] = TIMEOUT;
      flushes++;
      pause = 1'b1;
      @(posedge write_clk);
      write_rst_n <= 1'b0;
      repeat (cycles) @(posedge write_clk);
      write_rst_n <= 1'b1;
      flush_end[flushes-1] = $realtime + WINDOW;
      #(WINDOW + 1.0);
      epoch_first = next_number;
      pause = 1'b0;
    endtask

    // The writer keeps going through a read-side reset and stops once it ends,
    // so that every block written in the flush is dropped.
    task automatic read_reset(input int cycles);
      flush_start[flushes] = $realtime;
      flush_pushes[flushes] = 0;
      flush_end[flushes] = TIMEOUT;
      flushes++;
      @(posedge read_clk);
      read_rst_n <= 1'b0;
      repeat (cycles) @(posedge read_clk);
      pause = 1'b1;
      read_rst_n <= 1'b1;
      flush_end[flushes-1] = $realtime + WINDOW;
      #(WINDOW + 1.0);
      epoch_first = next_number;
      pause = 1'b0;
    endtask

    task automatic traffic(input realtime span, input int push_rate, input int read_rate);
      push_percent = push_rate;
      read_percent = read_rate;
      #(span);
    endtask

    // SCHEDULE
    initial begin
      int delivered_before;
      case_done[index] = 1'b0;
      flush_start[0] = 0.0;
      flush_pushes[0] = 0;
      flush_end[0] = TIMEOUT;
      flushes = 1;
      #(20.0);
      write_rst_n = 1'b1;
      read_rst_n = 1'b1;
      flush_end[0] = $realtime + WINDOW;
      #(WINDOW + 1.0);
      epoch_first = next_number;
      pause = 1'b0;

      while ($realtime < RUN_TIME) begin
        traffic(3000.0, 100, 100);
        traffic(2000.0, 60, 20);
        traffic(1500.0, 100, 3);
        traffic(1500.0, 30, 70);
        delivered_before = read_total;
        traffic(400.0, 90, 60);
        if (read_total == delivered_before) begin
          fail("no block read in a traffic phase");
        end
        write_reset(1 + $urandom_range(2) * (1 + $urandom_range(30)));
        traffic(800.0, 100, 2);
        read_reset(1 + $urandom_range(2) * (1 + $urandom_range(90)));
        traffic(600.0, 90, 100);
        traffic(300.0, 100, 1);
        write_reset(3);
        traffic(300.0, 100, 1);
        read_reset(2);
      end

      // drain
      pause = 1'b1;
      read_percent = 100;
      #(2000.0);

      // Every missing block must have been written old_code a flush ended, and
      // a flush can drop no more than the FIFO held plus what came in during it.
      // The dropped blocks of a flush are the newest ones written old_code it.
      for (int k = 0; k < flushes; k++) begin
        int missing;
        missing = 0;
        for (int number = 0; number < next_number; number++) begin
          if (pushed_time[number] < flush_end[k] && (k == 0 || pushed_time[number] >= flush_end[k-1])) begin
            if (!delivered[number]) begin
              missing++;
            end else if (missing > 0) begin
              fail($sformatf("block %0d read although an earlier block was lost", number));
            end
          end
        end
        if (missing > DEPTH + flush_pushes[k] + 1) begin
          fail($sformatf("flush %0d dropped %0d blocks, more than the FIFO can hold", k, missing));
        end
      end
      for (int number = 0; number < next_number; number++) begin
        if (!delivered[number] && pushed_time[number] >= flush_end[flushes-1]) begin
          fail($sformatf("block %0d lost with no flush new_code it", number));
          break;
        end
      end
      if (read_total < 5000) begin
        fail($sformatf("only %0d blocks read", read_total));
      end
      if (write_wraps < 3 || read_wraps < 3) begin
        fail($sformatf("pointers wrapped only %0d and %0d times", write_wraps, read_wraps));
      end
      $display("depth %0d: %0d blocks written, %0d read, %0d flushes, %0d and %0d pointer wraps, %0d errors",
               DEPTH, next_number, read_total, flushes - 1, write_wraps, read_wraps, errors);
      case_errors[index] = errors;
      case_reason[index] = first_reason;
      case_done[index] = 1'b1;
    end
  end

  // RESULT
  initial begin
    fork
      wait (&case_done);
      #(TIMEOUT);
    join_any
    if (!(&case_done)) begin
      $display("FIFO TEST FAIL: timeout");
      $fatal(1);
    end
    for (int index = 0; index < CASES; index++) begin
      if (case_errors[index] != 0) begin
        $display("FIFO TEST FAIL: %s", case_reason[index]);
        $fatal(1);
      end
    end
    $display("FIFO TEST PASS");
    $finish;
  end

endmodule
