{
  "top": "venc",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "clk_vin", "period_ns": 6.734, "target_ns": 6.734},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_vin_n", "active": "low", "sync": false},
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "venc_tb", "files": [], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": []},
  "spec": "doc/spec.rst",
  "model": "model/venc_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/venc_func.sdc"]},
  "goal": {"figure": "bench_coefficients_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
