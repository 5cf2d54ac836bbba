// 256 x 68 single-port memory built from two fakeram7_256x34 macros, with a registered output and optionally registered inputs.
module sram_256x68 #(
  parameter bit INPUT_REGISTER = 1      // 0 where the caller drives the inputs from its own flops
) (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [67:0] wdata,
  output logic [67:0] rdata
);

  // INPUT REGISTER
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [67:0] wdata_q;

  if (INPUT_REGISTER) begin : g_input_register
    always_ff @(posedge clk) begin
      ce_q <= ce;
      we_q <= we;
      addr_q <= addr;
      wdata_q <= wdata;
    end
  end else begin : g_input_direct
    assign ce_q = ce;
    assign we_q = we;
    assign addr_q = addr;
    assign wdata_q = wdata;
  end

  // MACROS
  logic [67:0] macro_data;

  fakeram7_256x34 u_low (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q[33:0]),
    .rd_out  (macro_data[33:0])
  );

  fakeram7_256x34 u_high (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q[67:34]),
    .rd_out  (macro_data[67:34])
  );

  // OUTPUT REGISTER
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= ce_q & ~we_q;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= macro_data;
    end
  end

endmodule
