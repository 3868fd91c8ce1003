{
  "top": "mpv",
  "files": [
    "rtl/mpv_pkg.sv",
    "rtl/mpv_clock_gate.sv",
    "rtl/mpv_reset_sync.sv",
    "rtl/mpv_sram_256x128.sv",
    "rtl/mpv_sram_256x32.sv",
    "rtl/mpv_sram_64x256.sv",
    "rtl/mpv_keccak_round.sv",
    "rtl/mpv_keccak_pipe.sv",
    "rtl/mpv_passthru.sv",
    "rtl/mpv_ingress.sv",
    "rtl/mpv_merge.sv",
    "rtl/mpv_queue_ctrl.sv",
    "rtl/mpv_select.sv",
    "rtl/mpv_result.sv",
    "rtl/mpv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "clk_noc", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_noc_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mpv_tb",
    "files": ["tb/mpv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=directed",
      "+test=faults +seed=11",
      "+test=random +seed=21",
      "+test=mixed +seed=31",
      "+test=mixed +seed=32",
      "+test=stall +seed=41",
      "+test=core_reset +seed=51",
      "+test=core_reset +seed=52",
      "+test=noc_reset +seed=61",
      "+test=both_resets +seed=71",
      "+test=both_resets +seed=72",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mpv_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mpv_func.sdc", "constraints/mpv_shift.sdc"]},
  "goal": {"figure": "node_interval_ratio", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
