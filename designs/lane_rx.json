{
  "top": "lane_rx",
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
    "rtl/lane_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "callisto_mlg_tb",
    "files": [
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
      "rtl/callisto_mlg.sv",
      "tb/callisto_mlg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+overflow"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mlg_rx.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane_rx/config.mk",
    "sdc": [
      "constraints/lane_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}