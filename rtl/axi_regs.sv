// AXI4-Lite register block on ctl_clk.
module axi_regs (
  input  logic          ctl_clk,
  input  logic          ctl_rst_n,

  // AXI4-LITE
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  output logic [1:0]    axi_bresp,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  input  logic [11:0]   axi_araddr,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          axi_rvalid,
  input  logic          axi_rready,

  // CONFIGURATION
  output logic [1:0]    cfg_octet_40g,
  output logic [19:0]   cfg_lane_enable,
  output logic [8:0]    cfg_spacing,
  output logic [9:0]    cfg_host_enable,

  // STATUS, CORE_CLK FLOPS
  input  logic [19:0]   sts_block_lock,
  input  logic [19:0]   sts_marker_lock,
  input  logic [9:0]    sts_stream_aligned,
  input  logic [9:0]    sts_align_loss,
  input  logic [9:0]    sts_buffer_error,
  input  logic [119:0]  sts_lane_map,       // flat lane f: [6f+5] valid, [6f+4:6f] logical lane
  input  logic [319:0]  sts_bip_count,      // flat lane f at [16f +: 16]

  // CLEAR REQUESTS TO CORE_CLK
  output logic          bip_clear_toggle,
  output logic [4:0]    bip_clear_lane,
  output logic          align_clear_toggle,
  output logic [9:0]    align_clear_mask,
  output logic          buffer_clear_toggle,
  output logic [9:0]    buffer_clear_mask
);

  localparam logic [31:0] ID_VALUE = 32'h4D4C_4701;
  localparam logic [8:0] SPACING_MIN = 9'd4;
  localparam logic [8:0] SPACING_MAX = 9'd256;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // WORD ADDRESSES
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONTROL = 10'h001;
  localparam logic [9:0] WORD_LANE_ENABLE = 10'h002;
  localparam logic [9:0] WORD_MARKER_SPACING = 10'h003;
  localparam logic [9:0] WORD_HOST_ENABLE = 10'h004;
  localparam logic [9:0] WORD_BLOCK_LOCK = 10'h005;
  localparam logic [9:0] WORD_MARKER_LOCK = 10'h006;
  localparam logic [9:0] WORD_STREAM_ALIGNED = 10'h007;
  localparam logic [9:0] WORD_ALIGN_LOSS = 10'h008;
  localparam logic [9:0] WORD_BUFFER_ERROR = 10'h009;
  localparam logic [9:0] WORD_LANE_MAP = 10'h010;
  localparam logic [9:0] WORD_BIP_ERRORS = 10'h040;

  // WRITE HANDSHAKE
  // Ready is raised one cycle after both valids are seen, so address and
  // data are always taken together and the ready ports come from flops.
  logic       write_ready;
  logic       write_accept;
  logic [9:0] write_word;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= axi_awvalid & axi_wvalid & ~axi_bvalid & ~write_ready;
    end
  end

  assign axi_awready = write_ready;
  assign axi_wready = write_ready;
  assign write_accept = write_ready & axi_awvalid & axi_wvalid;
  assign write_word = axi_awaddr[11:2];

  // WRITE DECODE
  logic write_lane_map;
  logic write_bip_errors;
  logic write_mapped;
  logic [19:0] byte_mask;

  assign write_lane_map = (write_word >= WORD_LANE_MAP) && (write_word < WORD_LANE_MAP + 10'd20);
  assign write_bip_errors = (write_word >= WORD_BIP_ERRORS) && (write_word < WORD_BIP_ERRORS + 10'd20);
  assign write_mapped = (write_word <= WORD_BUFFER_ERROR) || write_lane_map || write_bip_errors;
  assign byte_mask = {{4{axi_wstrb[2]}}, {8{axi_wstrb[1]}}, {8{axi_wstrb[0]}}};

  // CONFIGURATION FIELDS
  logic [1:0]  control_merged;
  logic [19:0] lane_enable_merged;
  logic [8:0]  spacing_merged;
  logic [9:0]  host_enable_merged;
  logic [8:0]  spacing_clamped;

  assign control_merged = (cfg_octet_40g & ~byte_mask[1:0]) | (axi_wdata[1:0] & byte_mask[1:0]);
  assign lane_enable_merged = (cfg_lane_enable & ~byte_mask[19:0]) | (axi_wdata[19:0] & byte_mask[19:0]);
  assign spacing_merged = (cfg_spacing & ~byte_mask[8:0]) | (axi_wdata[8:0] & byte_mask[8:0]);
  assign host_enable_merged = (cfg_host_enable & ~byte_mask[9:0]) | (axi_wdata[9:0] & byte_mask[9:0]);

  always_comb begin
    spacing_clamped = spacing_merged;
    if (spacing_merged < SPACING_MIN) begin
      spacing_clamped = SPACING_MIN;
    end
    if (spacing_merged > SPACING_MAX) begin
      spacing_clamped = SPACING_MAX;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      cfg_octet_40g <= '0;
      cfg_lane_enable <= '1;
      cfg_spacing <= SPACING_MAX;
      cfg_host_enable <= '1;
    end else if (write_accept) begin
      if (write_word == WORD_CONTROL) begin
        cfg_octet_40g <= control_merged;
      end
      if (write_word == WORD_LANE_ENABLE) begin
        cfg_lane_enable <= lane_enable_merged;
      end
      if (write_word == WORD_MARKER_SPACING) begin
        cfg_spacing <= spacing_clamped;
      end
      if (write_word == WORD_HOST_ENABLE) begin
        cfg_host_enable <= host_enable_merged;
      end
    end
  end

  // CLEAR REQUESTS
  // Each request flips a toggle and holds its operand until the next
  // request. The core_clk side acts once per toggle edge.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      bip_clear_toggle <= 1'b0;
      align_clear_toggle <= 1'b0;
      buffer_clear_toggle <= 1'b0;
    end else if (write_accept) begin
      if (write_bip_errors) begin
        bip_clear_toggle <= ~bip_clear_toggle;
      end
      if (write_word == WORD_ALIGN_LOSS) begin
        align_clear_toggle <= ~align_clear_toggle;
      end
      if (write_word == WORD_BUFFER_ERROR) begin
        buffer_clear_toggle <= ~buffer_clear_toggle;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_accept && write_bip_errors) begin
      bip_clear_lane <= write_word[4:0];
    end
    if (write_accept && write_word == WORD_ALIGN_LOSS) begin
      align_clear_mask <= axi_wdata[9:0] & byte_mask[9:0];
    end
    if (write_accept && write_word == WORD_BUFFER_ERROR) begin
      buffer_clear_mask <= axi_wdata[9:0] & byte_mask[9:0];
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else if (write_accept) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // READ HANDSHAKE
  logic       read_ready;
  logic       read_accept;
  logic [9:0] read_word;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= axi_arvalid & ~axi_rvalid & ~read_ready;
    end
  end

  assign axi_arready = read_ready;
  assign read_accept = read_ready & axi_arvalid;
  assign read_word = axi_araddr[11:2];

  // READ MUX
  // Status inputs are core_clk flops sampled directly on a ctl_clk edge,
  // a one core cycle synchronous path. Sampling at the accepting edge
  // returns the value from before a write accepted in the same cycle.
  logic [31:0] read_value;
  logic        read_mapped;
  logic [4:0]  read_lane;
  logic        read_bip_errors;
  logic        read_lane_map;
  logic [15:0] bip_count_word [20];
  logic        lane_map_valid [20];
  logic [4:0]  lane_map_lane [20];

  for (genvar lane = 0; lane < 20; lane++) begin : g_read_words
    assign bip_count_word[lane] = sts_bip_count[16 * lane +: 16];
    assign lane_map_valid[lane] = sts_lane_map[6 * lane + 5];
    assign lane_map_lane[lane] = sts_lane_map[6 * lane +: 5];
  end

  assign read_bip_errors = (read_word >= WORD_BIP_ERRORS) && (read_word < WORD_BIP_ERRORS + 10'd20);
  assign read_lane_map = (read_word >= WORD_LANE_MAP) && (read_word < WORD_LANE_MAP + 10'd20);
  // BIP_ERRORS starts on a 32-word boundary, so its low word address bits are the lane.
  assign read_lane = read_bip_errors ? read_word[4:0] : 5'(read_word[5:0] - 6'(WORD_LANE_MAP));

  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    if (read_bip_errors) begin
      read_value = {16'd0, bip_count_word[read_lane]};
    end else if (read_lane_map) begin
      read_value = {lane_map_valid[read_lane], 26'd0, lane_map_lane[read_lane]};
    end else begin
      case (read_word)
        WORD_ID:             read_value = ID_VALUE;
        WORD_CONTROL:        read_value = 32'(cfg_octet_40g);
        WORD_LANE_ENABLE:    read_value = 32'(cfg_lane_enable);
        WORD_MARKER_SPACING: read_value = 32'(cfg_spacing);
        WORD_HOST_ENABLE:    read_value = 32'(cfg_host_enable);
        WORD_BLOCK_LOCK:     read_value = 32'(sts_block_lock);
        WORD_MARKER_LOCK:    read_value = 32'(sts_marker_lock);
        WORD_STREAM_ALIGNED: read_value = 32'(sts_stream_aligned);
        WORD_ALIGN_LOSS:     read_value = 32'(sts_align_loss);
        WORD_BUFFER_ERROR:   read_value = 32'(sts_buffer_error);
        default:             read_mapped = 1'b0;
      endcase
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESP_OKAY;
      axi_rdata <= '0;
    end else if (read_accept) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      axi_rdata <= read_value;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
