{
  "top": "wdu",
  "files": [
    "rtl/wdu_reset_sync.sv",
    "rtl/wdu_sync.sv",
    "rtl/wdu_clock_gate.sv",
    "rtl/wdu_macro_clock_gate.sv",
    "rtl/wdu_sram_256x64.sv",
    "rtl/wdu_sram_256x128.sv",
    "rtl/wdu_sram_64x256.sv",
    "rtl/wdu_ingress.sv",
    "rtl/wdu_buffers.sv",
    "rtl/wdu_fetch.sv",
    "rtl/wdu_popcount.sv",
    "rtl/wdu_realign.sv",
    "rtl/wdu_expand.sv",
    "rtl/wdu_tile_store.sv",
    "rtl/wdu_revision.sv",
    "rtl/wdu_regs.sv",
    "rtl/wdu_act_pipe.sv",
    "rtl/wdu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "wdu_tb",
    "files": ["model/wdu_model.sv", "tb/wdu_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=density +seed=2",
      "+test=pointer +seed=3",
      "+test=tail +seed=4",
      "+test=malformed +seed=5",
      "+test=sparse +seed=6",
      "+test=stress +seed=7",
      "+test=tileport +seed=8",
      "+test=regs +seed=9",
      "+test=resets +seed=10 +verilator+rand+reset+1",
      "+test=reset_sweep +seed=11",
      "+test=reset_phase +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wdu_model.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wdu_func.sdc"]},
  "goal": {"figure": "bench_rows_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
