{
  "top": "hpt_lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/sram_2p_128x64.sv",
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
    "rtl/hpt_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "lane_clk",
      "period_ns": 3.215,
      "target_ns": 3.215
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hpt_tb",
    "files": [
      "rtl/common/sram_1p_256x128.sv",
      "rtl/common/sram_1p_256x32.sv",
      "rtl/common/sram_1p_256x64.sv",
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
      "rtl/hpt_top.sv",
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
      "+test=h3_overhead",
      "+test=framer_reset"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/interface.rst",
  "model": "model/hpt_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hpt_lane/setup.tcl",
    "sdc": [
      "constraints/hpt_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
