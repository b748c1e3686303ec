{
  "top": "tsa",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/revision_tie.sv",
    "rtl/ram_64x256.sv",
    "rtl/ram_256x64.sv",
    "rtl/ram_64x28.sv",
    "rtl/regfile_128x64.sv",
    "rtl/smp_capture.sv",
    "rtl/commutator.sv",
    "rtl/coef_store.sv",
    "rtl/polyphase_mac.sv",
    "rtl/fft16.sv",
    "rtl/cordic.sv",
    "rtl/discriminator.sv",
    "rtl/arbiter.sv",
    "rtl/channelizer.sv",
    "rtl/hop_tracker.sv",
    "rtl/history_recorder.sv",
    "rtl/trace_formatter.sv",
    "rtl/trace_output.sv",
    "rtl/config_ring.sv",
    "rtl/config_sync.sv",
    "rtl/tsa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_smp", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "clk_fab", "period_ns": 1.666, "target_ns": 1.666},
    {"port": "clk_ring", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_smp_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fab_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsa_tb",
    "files": ["tb/tsa_ring_master.sv", "tb/tsa_trace_monitor.sv", "tb/tsa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "defines": {"TSA_ID": "32'h54534108"},
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=smp_reset",
      "+test=fab_reset",
      "+test=ring_reset",
      "+test=all_reset",
      "+test=config",
      "+test=handoff",
      "+test=crossover",
      "+test=ratio",
      "+test=rounding",
      "+test=restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsa_model.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func_tsa1333.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Hardware Efficient Multirate Digital Channelized Receiver Architecture (Zahirniak, Sharpin and Fields), section IV"]}
}
