{
  "top": "turriff_qr",
  "files": ["rtl/common/*.v", "rtl/tile/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "axi_aclk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "turriff_qr_tb",
    "files": ["tb/turriff_qr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=11 +axi_offset_ps=100",
      "+test=waits +axi_offset_ps=-100",
      "+test=errors +axi_phase=1",
      "+test=special +axi_offset_ps=-60",
      "+test=registers +axi_phase=1 +axi_offset_ps=40",
      "+test=core_reset +seed=5",
      "+test=axi_reset +axi_phase=1 +axi_offset_ps=-100",
      "+test=both_resets +seed=23",
      "+test=phase +axi_phase=1 +axi_offset_ps=100",
      "+test=both_resets +seed=24 +axi_phase=1 +axi_offset_ps=-40",
      "+test=stalls +seed=12 +axi_phase=1 +axi_offset_ps=-100"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qr.py",
  "macros": ["fakeram_256x64", "qr_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/turriff_qr/config.mk", "sdc": ["flow/turriff_qr/func.sdc"]},
  "goal": {"figure": "bench_trailing_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
