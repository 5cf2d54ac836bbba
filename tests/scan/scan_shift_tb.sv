// Scan shift bench: each chain takes a pseudo-random stream, and scan_out must repeat it one chain length later.
`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CYCLES, chain_length() and chain_invert() for the level under test
  `include "chains.svh"

  localparam real HALF_PERIOD = 5.0;         // 100 MHz shift clock

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DEVICE
  // Every clock is driven from its pin by the one shift clock, and resets are
  // held, since shift mode ignores them.
`ifdef TOP
  callisto_mlg dut (
    .core_clk    (clock),
    .core_rst_n  (1'b0),
    .axi_aresetn (1'b0),
    .rx_clk0     (clock),
    .rx_clk1     (clock),
    .rx_clk2     (clock),
    .rx_clk3     (clock),
    .rx_rst_n0   (1'b0),
    .rx_rst_n1   (1'b0),
    .rx_rst_n2   (1'b0),
    .rx_rst_n3   (1'b0),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  lane_rx dut (
    .rx_clk     (clock),
    .rx_rst_n   (1'b0),
    .core_clk   (clock),
    .core_rst_n (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // STREAMS
  // A source LFSR per chain drives scan_in, and a copy of it that starts one
  // chain length later gives the expected scan_out.
  logic [31:0] source [CHAINS];
  logic [31:0] reference [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          first_error [CHAINS];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    int   failed;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      source[chain] = 32'h1234_5679 * (chain + 1) | 32'h1;
      reference[chain] = source[chain];
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    #(4 * HALF_PERIOD);

    // SHIFT
    // scan_out is read in the low phase, after as many rising edges as the
    // cycle count, and scan_in changes in the same phase.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          expected = reference[chain][0] ^ chain_invert(chain);
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (first_error[chain] < 0 && scan_out[chain] !== expected) begin
            first_error[chain] = cycle;
          end
          reference[chain] = lfsr_step(reference[chain]);
        end
        scan_in[chain] = source[chain][0];
        source[chain] = lfsr_step(source[chain]);
      end
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %0d mismatches, %0d unknown, first error at cycle %0d",
               chain, chain_length(chain), compared[chain], mismatches[chain], unknown[chain], first_error[chain]);
      if (compared[chain] == 0 || mismatches[chain] != 0 || unknown[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
