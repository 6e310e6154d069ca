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
    "plusargs": ["+test=workload", "+test=hotpage",
                 "+test=mbist,mbist_again +sram_fault=42:17:1 +sram_fault_ns=46500:47900",
                 "+test=parser", "+test=alias", "+test=window",
                 "+test=core_reset", "+test=apb_reset", "+test=jtag_reset", "+test=flush", "+test=power_on",
                 "+test=apb_race,presetn_race,aresetn_race,mbist_fault +sram_fault=4:63:1,10:0:0,15:37:1,18:8:0,21:127:1,24:21:1,29:50:0,32:31:1,38:44:0,39:62:1,46:13:0,48:56:1,53:7:0,1:255:0,2:130:1"]
  },
  "spec": "doc/spec.rst",
  "model": "model/lre_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64", "lre_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/lre_top/config.mk", "sdc": ["flow/lre_top/func.sdc"]},
  "goal": {"figure": "bench_apply_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
