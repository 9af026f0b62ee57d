{
  "top": "due_lane",
  "files": [
    "rtl/common/due_reset_sync.sv",
    "rtl/common/due_sync.sv",
    "rtl/lane/due_lane.sv",
    "rtl/lane/due_lane_capture.sv",
    "rtl/lane/due_lane_control.sv",
    "rtl/lane/due_lane_cplane.sv",
    "rtl/lane/due_lane_decompressor.sv",
    "rtl/lane/due_lane_desc_port.sv",
    "rtl/lane/due_lane_entries.sv",
    "rtl/lane/due_lane_issue.sv",
    "rtl/lane/due_lane_match_group.sv",
    "rtl/lane/due_lane_matcher.sv",
    "rtl/lane/due_lane_parser.sv",
    "rtl/lane/due_lane_receive.sv",
    "rtl/lane/due_lane_registers.sv",
    "rtl/lane/due_lane_rx_fifo.sv",
    "rtl/lane/due_lane_tx_fifo.sv",
    "rtl/lane/due_lane_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "rx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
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
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "due_top_tb",
    "files": [
      "rtl/common/due_clock_gate.sv",
      "rtl/common/due_clock_mux.sv",
      "rtl/common/due_sram_128x64.sv",
      "rtl/common/due_sram_256x64.sv",
      "rtl/top/due_top.sv",
      "rtl/top/due_top_bridge.sv",
      "rtl/top/due_top_capture.sv",
      "rtl/top/due_top_clock_root.sv",
      "rtl/top/due_top_host.sv",
      "rtl/top/due_top_lane_half.sv",
      "rtl/top/due_top_lane_port.sv",
      "rtl/top/due_top_lane_wake.sv",
      "rtl/top/due_top_registers.sv",
      "rtl/top/due_top_reset_control.sv",
      "rtl/top/due_top_schedule_reader.sv",
      "rtl/top/due_top_time_base.sv",
      "rtl/top/due_top_verdict.sv",
      "tb/due_tb_pkg.sv",
      "tb/due_axil_host.sv",
      "tb/due_rx_mac.sv",
      "tb/due_tx_mac.sv",
      "tb/due_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=verdicts",
      "+test=schedule",
      "+test=time",
      "+test=stop",
      "+test=resets",
      "+test=reset_min",
      "+test=capture",
      "+test=host",
      "+test=corners",
      "+test=records"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "tb/models/fakeram7_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
