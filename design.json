{
  "top": "pjc",
  "files": [
    "rtl/pjc_pkg.sv",
    "rtl/pjc_clock_gate.sv",
    "rtl/pjc_sync.sv",
    "rtl/pjc_reset_sync.sv",
    "rtl/pjc_reset_select.sv",
    "rtl/pjc_rf_32x46.sv",
    "rtl/pjc_sram_64x28.sv",
    "rtl/pjc_gcf.sv",
    "rtl/pjc_engine.sv",
    "rtl/pjc_summer.sv",
    "rtl/pjc_interp_pair.sv",
    "rtl/pjc_interp.sv",
    "rtl/pjc_regs.sv",
    "rtl/pjc_cdc.sv",
    "rtl/pjc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.678, "target_ns": 0.678},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "pjc_tb",
    "files": ["tb/pjc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=banks",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=gaps",
      "+test=saturation",
      "+test=tones",
      "+test=regmap",
      "+test=latency",
      "+test=run_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pjc_model.py",
  "macros": ["fakeram7_64x28", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/pjc_func.sdc"]},
  "goal": {"figure": "bench_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Laddomada, Generalized Comb Decimation Filters for Sigma-Delta A/D Converters: Analysis and Design, IEEE Transactions on Circuits and Systems I, 2007"]}
}
