{
  "top": "descan_resampler",
  "files": [
    "rtl/reset_sync.v",
    "rtl/sync_bit.v",
    "rtl/sync_handshake.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x64.v",
    "rtl/apb_regs.v",
    "rtl/stream_in.v",
    "rtl/row_writer.v",
    "rtl/coef_table.v",
    "rtl/coef_interp.v",
    "rtl/coord_gen.v",
    "rtl/fetch_sched.v",
    "rtl/read_xbar.v",
    "rtl/bilinear_lane.v",
    "rtl/out_buffer.v",
    "rtl/descan_resampler.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "descan_resampler_tb",
    "files": [
      "model/dsr_model_pkg.sv",
      "tb/dsr_bench.sv",
      "tb/descan_resampler_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=corner_neg",
      "+test=random_stalls +seed=1",
      "+test=random_stalls +seed=2",
      "+test=framing",
      "+test=maps",
      "+test=resets",
      "+test=apb",
      "+test=corner_neg +test_mode=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsr_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
