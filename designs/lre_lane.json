{
  "top": "lre_lane",
  "files": ["rtl/pkg/*.sv", "rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "lre_tb",
    "files": ["rtl/top/*.sv", "model/lre_model_pkg.sv", "tb/*.sv"],
    "instance": "dut.u_lane0",
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=hotpage", "+test=mbist", "+test=parser", "+test=alias", "+test=window",
                 "+test=core_reset", "+test=apb_reset", "+test=jtag_reset", "+test=flush", "+test=power_on"]
  },
  "spec": "doc/spec.rst",
  "model": "model/lre_model_pkg.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lre_lane/config.mk", "sdc": ["flow/lre_lane/func.sdc"]},
  "goal": {"figure": "bench_swap_page_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
