// Callisto-MLG top: four lane partitions, deskew, stream output, registers and clock entry.
module callisto_mlg (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_aresetn,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [11:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         ctl_phase,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [79:0]  rx_data0,
  input  logic [79:0]  rx_data1,
  input  logic [79:0]  rx_data2,
  input  logic [79:0]  rx_data3,
  output logic [65:0]  host_data0,
  output logic [65:0]  host_data1,
  output logic [65:0]  host_data2,
  output logic [65:0]  host_data3,
  output logic [65:0]  host_data4,
  output logic [65:0]  host_data5,
  output logic [65:0]  host_data6,
  output logic [65:0]  host_data7,
  output logic [65:0]  host_data8,
  output logic [65:0]  host_data9,
  output logic         host_valid0,
  output logic         host_valid1,
  output logic         host_valid2,
  output logic         host_valid3,
  output logic         host_valid4,
  output logic         host_valid5,
  output logic         host_valid6,
  output logic         host_valid7,
  output logic         host_valid8,
  output logic         host_valid9,
  input  logic         host_credit0,
  input  logic         host_credit1,
  input  logic         host_credit2,
  input  logic         host_credit3,
  input  logic         host_credit4,
  input  logic         host_credit5,
  input  logic         host_credit6,
  input  logic         host_credit7,
  input  logic         host_credit8,
  input  logic         host_credit9,
  output logic         host_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [10:0]  scan_in,          // partition p chain c at [2p+c]
  output logic [10:0]  scan_out
);

  // CLOCK ENTRY
  logic ctl_clk;
  logic ctl_rst_n;

  clock_entry u_clock_entry (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .ctl_clk     (ctl_clk),
    .ctl_phase   (ctl_phase),
    .ctl_rst_n   (ctl_rst_n)
  );

  // CORE RESET
  // Synthesis merges this synchronizer with the clock entry's, so it sits at the clock entry. Every
  // unit below registers core_reset_n once more near its own flops, so that the long net from here
  // ends at those registers and never runs through logic.
  logic core_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // CONFIGURATION
  logic [1:0]  cfg_octet_40g;
  logic [19:0] cfg_lane_enable;
  logic [8:0]  cfg_spacing;
  logic [9:0]  cfg_host_enable;

  // LANE PARTITIONS
  logic [19:0]   lane_valid;
  logic [1319:0] lane_block;          // flat lane f at [66f +: 66]
  logic [19:0]   lane_marker;
  logic [19:0]   lane_credit;
  logic [19:0]   sts_block_lock;
  logic [19:0]   sts_marker_lock;
  logic [19:0]   sts_bip_error;

  lane_rx u_lane0 (
    .rx_clk          (rx_clk0),
    .rx_rst_n        (rx_rst_n0),
    .rx_data         (rx_data0),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_valid      (lane_valid[4:0]),
    .lane_block      (lane_block[329:0]),
    .lane_marker     (lane_marker[4:0]),
    .lane_credit     (lane_credit[4:0]),
    .cfg_lane_enable (cfg_lane_enable[4:0]),
    .cfg_spacing     (cfg_spacing),
    .sts_block_lock  (sts_block_lock[4:0]),
    .sts_marker_lock (sts_marker_lock[4:0]),
    .sts_bip_error   (sts_bip_error[4:0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0])
  );

  lane_rx u_lane1 (
    .rx_clk          (rx_clk1),
    .rx_rst_n        (rx_rst_n1),
    .rx_data         (rx_data1),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_valid      (lane_valid[9:5]),
    .lane_block      (lane_block[659:330]),
    .lane_marker     (lane_marker[9:5]),
    .lane_credit     (lane_credit[9:5]),
    .cfg_lane_enable (cfg_lane_enable[9:5]),
    .cfg_spacing     (cfg_spacing),
    .sts_block_lock  (sts_block_lock[9:5]),
    .sts_marker_lock (sts_marker_lock[9:5]),
    .sts_bip_error   (sts_bip_error[9:5]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2])
  );

  lane_rx u_lane2 (
    .rx_clk          (rx_clk2),
    .rx_rst_n        (rx_rst_n2),
    .rx_data         (rx_data2),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_valid      (lane_valid[14:10]),
    .lane_block      (lane_block[989:660]),
    .lane_marker     (lane_marker[14:10]),
    .lane_credit     (lane_credit[14:10]),
    .cfg_lane_enable (cfg_lane_enable[14:10]),
    .cfg_spacing     (cfg_spacing),
    .sts_block_lock  (sts_block_lock[14:10]),
    .sts_marker_lock (sts_marker_lock[14:10]),
    .sts_bip_error   (sts_bip_error[14:10]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4])
  );

  lane_rx u_lane3 (
    .rx_clk          (rx_clk3),
    .rx_rst_n        (rx_rst_n3),
    .rx_data         (rx_data3),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .lane_valid      (lane_valid[19:15]),
    .lane_block      (lane_block[1319:990]),
    .lane_marker     (lane_marker[19:15]),
    .lane_credit     (lane_credit[19:15]),
    .cfg_lane_enable (cfg_lane_enable[19:15]),
    .cfg_spacing     (cfg_spacing),
    .sts_block_lock  (sts_block_lock[19:15]),
    .sts_marker_lock (sts_marker_lock[19:15]),
    .sts_bip_error   (sts_bip_error[19:15]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6])
  );

  // Chains 8 to 10 belong to the top's own flops and are stitched by the flow.
  assign scan_out[10:8] = '0;

  // DESKEW
  logic [19:0]   su_valid;            // unit s slot k at [2s+k]
  logic [1319:0] su_block;
  logic [19:0]   su_marker;
  logic [19:0]   su_pop;
  logic [9:0]    stream_aligned;
  logic [9:0]    align_loss;
  logic [119:0]  lane_map;

  deskew u_deskew (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_block      (lane_block),
    .lane_marker     (lane_marker),
    .lane_credit     (lane_credit),
    .sts_marker_lock (sts_marker_lock),
    .cfg_octet_40g   (cfg_octet_40g),
    .cfg_host_enable (cfg_host_enable),
    .su_valid        (su_valid),
    .su_block        (su_block),
    .su_marker       (su_marker),
    .su_pop          (su_pop),
    .stream_aligned  (stream_aligned),
    .align_loss      (align_loss),
    .lane_map        (lane_map)
  );

  // STREAM OUTPUT
  logic [659:0] host_data_bus;        // host lane h at [66h +: 66]
  logic [9:0]   host_valid_bus;
  logic [9:0]   host_credit_bus;
  logic [9:0]   buffer_error;

  assign host_credit_bus = {host_credit9, host_credit8, host_credit7, host_credit6, host_credit5, host_credit4, host_credit3, host_credit2, host_credit1, host_credit0};

  stream_output u_stream_output (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .su_valid        (su_valid),
    .su_block        (su_block),
    .su_marker       (su_marker),
    .su_pop          (su_pop),
    .cfg_octet_40g   (cfg_octet_40g),
    .cfg_host_enable (cfg_host_enable),
    .host_data       (host_data_bus),
    .host_valid      (host_valid_bus),
    .host_credit     (host_credit_bus),
    .host_ready      (host_ready),
    .buffer_error    (buffer_error)
  );

  assign host_data0 = host_data_bus[65:0];
  assign host_data1 = host_data_bus[131:66];
  assign host_data2 = host_data_bus[197:132];
  assign host_data3 = host_data_bus[263:198];
  assign host_data4 = host_data_bus[329:264];
  assign host_data5 = host_data_bus[395:330];
  assign host_data6 = host_data_bus[461:396];
  assign host_data7 = host_data_bus[527:462];
  assign host_data8 = host_data_bus[593:528];
  assign host_data9 = host_data_bus[659:594];

  assign host_valid0 = host_valid_bus[0];
  assign host_valid1 = host_valid_bus[1];
  assign host_valid2 = host_valid_bus[2];
  assign host_valid3 = host_valid_bus[3];
  assign host_valid4 = host_valid_bus[4];
  assign host_valid5 = host_valid_bus[5];
  assign host_valid6 = host_valid_bus[6];
  assign host_valid7 = host_valid_bus[7];
  assign host_valid8 = host_valid_bus[8];
  assign host_valid9 = host_valid_bus[9];

  // STATUS
  logic [319:0] bip_count;            // flat lane f at [16f +: 16]
  logic [9:0]   align_loss_sticky;
  logic [9:0]   buffer_error_sticky;
  logic         bip_clear_toggle;
  logic [4:0]   bip_clear_lane;
  logic         align_clear_toggle;
  logic [9:0]   align_clear_mask;
  logic         buffer_clear_toggle;
  logic [9:0]   buffer_clear_mask;

  status_core u_status_core (
    .core_clk            (core_clk),
    .core_rst_n          (core_reset_n),
    .ctl_rst_n           (ctl_rst_n),
    .bip_error           (sts_bip_error),
    .align_loss          (align_loss),
    .buffer_error        (buffer_error),
    .bip_clear_toggle    (bip_clear_toggle),
    .bip_clear_lane      (bip_clear_lane),
    .align_clear_toggle  (align_clear_toggle),
    .align_clear_mask    (align_clear_mask),
    .buffer_clear_toggle (buffer_clear_toggle),
    .buffer_clear_mask   (buffer_clear_mask),
    .bip_count           (bip_count),
    .align_loss_sticky   (align_loss_sticky),
    .buffer_error_sticky (buffer_error_sticky)
  );

  // REGISTERS
  axi_regs u_axi_regs (
    .ctl_clk             (ctl_clk),
    .ctl_rst_n           (ctl_rst_n),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .cfg_octet_40g       (cfg_octet_40g),
    .cfg_lane_enable     (cfg_lane_enable),
    .cfg_spacing         (cfg_spacing),
    .cfg_host_enable     (cfg_host_enable),
    .sts_block_lock      (sts_block_lock),
    .sts_marker_lock     (sts_marker_lock),
    .sts_stream_aligned  (stream_aligned),
    .sts_align_loss      (align_loss_sticky),
    .sts_buffer_error    (buffer_error_sticky),
    .sts_lane_map        (lane_map),
    .sts_bip_count       (bip_count),
    .bip_clear_toggle    (bip_clear_toggle),
    .bip_clear_lane      (bip_clear_lane),
    .align_clear_toggle  (align_clear_toggle),
    .align_clear_mask    (align_clear_mask),
    .buffer_clear_toggle (buffer_clear_toggle),
    .buffer_clear_mask   (buffer_clear_mask)
  );

endmodule
