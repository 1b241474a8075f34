{
  "top": "nlc_window",
  "files": [
    "rtl/common/nlc_pkg.sv",
    "rtl/common/nlc_clock_gate.sv",
    "rtl/window/nlc_window.sv",
    "rtl/window/nlc_window_config.sv",
    "rtl/window/nlc_window_delay.sv",
    "rtl/window/nlc_window_divider.sv",
    "rtl/window/nlc_window_front.sv",
    "rtl/window/nlc_window_lms.sv",
    "rtl/window/nlc_window_lms_update.sv",
    "rtl/window/nlc_window_sampler.sv",
    "rtl/window/nlc_window_slicer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9846,
      "target_ns": 0.9846
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nlc_slice_tb",
    "files": [
      "rtl/common/nlc_reset_sync.sv",
      "rtl/common/nlc_sram_128x64.sv",
      "rtl/lane/nlc_lane.sv",
      "rtl/lane/nlc_lane_class_sum.sv",
      "rtl/lane/nlc_lane_correct.sv",
      "rtl/lane/nlc_lane_datapath.sv",
      "rtl/lane/nlc_lane_llr.sv",
      "rtl/lane/nlc_lane_store.sv",
      "rtl/top/nlc_bus_stage.sv",
      "rtl/top/nlc_east_strip.sv",
      "rtl/top/nlc_link_fifo.sv",
      "rtl/top/nlc_reset_pipe.sv",
      "rtl/top/nlc_slice.sv",
      "rtl/top/nlc_station.sv",
      "model/nlc_model_pkg.sv",
      "tb/nlc_bench_pkg.sv",
      "tb/nlc_slice_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/100fs",
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset +seed=2",
      "+test=realign +seed=3",
      "+test=gaps +seed=4",
      "+test=link +seed=5",
      "+test=stale +seed=6",
      "+test=config +seed=7",
      "+test=cancel +seed=8",
      "+test=warmup +seed=9",
      "+test=gradient +seed=10",
      "+test=inflight +seed=11",
      "+test=unwritten +seed=12 +sram_random"
    ],
    "instance": "dut.u_window"
  },
  "spec": "doc/spec.rst",
  "model": "model/nlc_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlc_window.tcl",
    "sdc": [
      "constraints/nlc_window.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
