{
  "top": "propus_sed",
  "files": [
    "rtl/sed_pkg.sv",
    "rtl/sed_sync.sv",
    "rtl/sed_clk_gate.sv",
    "rtl/sed_clk_mux2.sv",
    "rtl/sed_clk_or2.sv",
    "rtl/sed_clk_buf.sv",
    "rtl/sed_sram_256x128.sv",
    "rtl/sed_sram_256x256.sv",
    "rtl/sed_sram_128x64.sv",
    "rtl/propus_sed.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "pll_hi", "period_ns": 1.2345, "target_ns": 1.2345},
    {"port": "pll_lo", "period_ns": 2.4691, "target_ns": 2.4691},
    {"port": "es_clk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "hclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "es_rst_n", "active": "low", "sync": true},
    {"port": "ahb_hresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "propus_sed_tb",
    "files": ["tb/propus_sed_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/propus_model/__init__.py",
  "macros": ["fakeram_256x128", "fakeram7_256x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func_hi.sdc"]},
  "goal": {"figure": "bench_engine_bins_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
