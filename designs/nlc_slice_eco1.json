{
  "top": "nlc_slice",
  "files": [
    "build/eco1/src/rtl/common/nlc_pkg.sv",
    "build/eco1/src/rtl/common/nlc_clock_gate.sv",
    "build/eco1/src/rtl/common/nlc_reset_sync.sv",
    "build/eco1/src/rtl/common/nlc_sram_128x64.sv",
    "build/eco1/src/rtl/lane/nlc_lane.sv",
    "build/eco1/src/rtl/lane/nlc_lane_class_sum.sv",
    "build/eco1/src/rtl/lane/nlc_lane_correct.sv",
    "build/eco1/src/rtl/lane/nlc_lane_datapath.sv",
    "build/eco1/src/rtl/lane/nlc_lane_llr.sv",
    "build/eco1/src/rtl/lane/nlc_lane_store.sv",
    "build/eco1/src/rtl/window/nlc_window.sv",
    "build/eco1/src/rtl/window/nlc_window_config.sv",
    "build/eco1/src/rtl/window/nlc_window_delay.sv",
    "build/eco1/src/rtl/window/nlc_window_divider.sv",
    "build/eco1/src/rtl/window/nlc_window_front.sv",
    "build/eco1/src/rtl/window/nlc_window_lms.sv",
    "build/eco1/src/rtl/window/nlc_window_lms_update.sv",
    "build/eco1/src/rtl/window/nlc_window_sampler.sv",
    "build/eco1/src/rtl/window/nlc_window_slicer.sv",
    "build/eco1/src/rtl/top/nlc_bus_stage.sv",
    "build/eco1/src/rtl/top/nlc_east_strip.sv",
    "build/eco1/src/rtl/top/nlc_link_fifo.sv",
    "build/eco1/src/rtl/top/nlc_reset_pipe.sv",
    "build/eco1/src/rtl/top/nlc_slice.sv",
    "build/eco1/src/rtl/top/nlc_station.sv"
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
    "sync": false
  },
  "bench": {
    "top": "nlc_slice_tb",
    "files": [
      "build/eco1/src/model/nlc_model_pkg.sv",
      "build/eco1/src/tb/nlc_bench_pkg.sv",
      "build/eco1/src/tb/nlc_slice_tb.sv"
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
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/nlc_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "nlc_lane",
    "nlc_window"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlc_slice.tcl",
    "sdc": [
      "constraints/nlc_slice.sdc"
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
