{
  "top": "lre_top",
  "files": ["rtl/pkg/*.sv", "rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "dram_aresetn", "active": "low", "sync": true},
    {"port": "presetn", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lre_tb",
    "files": ["model/lre_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=hotpage", "+test=mbist", "+test=parser", "+test=alias", "+test=window",
                 "+test=core_reset", "+test=apb_reset", "+test=jtag_reset", "+test=flush", "+test=power_on",
                 "+test=apb_race,presetn_race,aresetn_race"]
  },
  "spec": "doc/spec.rst",
  "model": "model/lre_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "lre_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/lre_top/config.mk", "sdc": ["flow/lre_top/func.sdc"]},
  "goal": {"figure": "bench_apply_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
