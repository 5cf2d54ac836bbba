{
  "top": "callisto_mlg",
  "files": [
    "rtl/mlg_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/lane_flush.sv",
    "rtl/lane_gate.sv",
    "rtl/lane_fifo.sv",
    "rtl/block_sync.sv",
    "rtl/marker_lock.sv",
    "rtl/lane_rx.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x68.sv",
    "rtl/clock_entry.sv",
    "rtl/axi_regs.sv",
    "rtl/status_core.sv",
    "rtl/lane_ingress.sv",
    "rtl/deskew_bank.sv",
    "rtl/deskew_control.sv",
    "rtl/deskew_reader.sv",
    "rtl/deskew_readout.sv",
    "rtl/deskew.sv",
    "rtl/stream_queue.sv",
    "rtl/stream_gate.sv",
    "rtl/stream_unit.sv",
    "rtl/elastic_pair.sv",
    "rtl/host_lane.sv",
    "rtl/stream_output.sv",
    "rtl/callisto_mlg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk0",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "rx_clk1",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "rx_clk2",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    },
    {
      "port": "rx_clk3",
      "period_ns": 3.1027,
      "target_ns": 3.1027
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "callisto_mlg_tb",
    "files": [
      "tb/callisto_mlg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=inphase",
      "+test=mode40g",
      "+test=resets",
      "+test=gated",
      "+test=bip",
      "+test=relock",
      "+test=skew",
      "+test=stall",
      "+test=latency",
      "+test=regs",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlg_rx.py",
  "macros": [
    "fakeram7_256x34",
    "lane_rx"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/callisto_mlg/config.mk",
    "sdc": [
      "constraints/callisto_mlg.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_deskew_gblocks_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}