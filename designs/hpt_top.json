{
  "top": "hpt_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/common/sram_1p_256x128.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/sram_1p_256x64.sv",
    "rtl/lane/b3_monitor.sv",
    "rtl/lane/descrambler.sv",
    "rtl/lane/deskew.sv",
    "rtl/lane/elastic_buffer.sv",
    "rtl/lane/framer.sv",
    "rtl/lane/lane_output.sv",
    "rtl/lane/lane_registers.sv",
    "rtl/lane/overhead_holding.sv",
    "rtl/lane/pointer.sv",
    "rtl/lane/pointer_interpreter.sv",
    "rtl/lane/spe_marker.sv",
    "rtl/hpt_lane.sv",
    "rtl/top/alignment_control.sv",
    "rtl/top/alignment_pipeline.sv",
    "rtl/top/event_arbiter.sv",
    "rtl/top/lane_channel_map.sv",
    "rtl/top/monitor_bank.sv",
    "rtl/top/output_stage.sv",
    "rtl/top/path_monitor.sv",
    "rtl/top/register_fabric.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/trace_check.sv",
    "rtl/hpt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk0",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_clk1",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_clk2",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_clk3",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_clk4",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_clk5",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_clk6",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "lane_clk7",
      "period_ns": 3.215,
      "target_ns": 3.215
    },
    {
      "port": "ring_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpt_tb",
    "files": [
      "tb/hpt_bench_pkg.sv",
      "tb/lane_source.sv",
      "tb/map_scoreboard.sv",
      "tb/ring_host.sv",
      "tb/hpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=exit",
      "+test=monitor",
      "+test=b3",
      "+test=regaccess",
      "+test=skew",
      "+test=framing",
      "+test=reset +seed=1 +verilator+rand+reset+2",
      "+test=reset +seed=2 +verilator+rand+reset+2",
      "+test=block_count",
      "+test=mode_change",
      "+test=block_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpt_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "hpt_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hpt_top/setup.tcl",
    "sdc": [
      "constraints/hpt_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
