{
  "top": "propus_sed",
  "files": [
    "rtl/sed_pkg.sv",
    "rtl/propus_sed.sv",
    "rtl/sed_ahb_regs.sv",
    "rtl/sed_bsbuf.sv",
    "rtl/sed_ckpt_line.sv",
    "rtl/sed_clk_buf.sv",
    "rtl/sed_clk_gate.sv",
    "rtl/sed_clk_mux2.sv",
    "rtl/sed_clk_or2.sv",
    "rtl/sed_clk_rst.sv",
    "rtl/sed_ctx_init_table.sv",
    "rtl/sed_dispatch.sv",
    "rtl/sed_engine.sv",
    "rtl/sed_engine_arith.sv",
    "rtl/sed_engine_contexts.sv",
    "rtl/sed_engine_fetch.sv",
    "rtl/sed_engine_state_table.sv",
    "rtl/sed_engine_syntax.sv",
    "rtl/sed_engine_syntax_avc.sv",
    "rtl/sed_engine_syntax_hevc.sv",
    "rtl/sed_es_ingress.sv",
    "rtl/sed_hdr_parser.sv",
    "rtl/sed_hdr_parser_entry.sv",
    "rtl/sed_hdr_parser_reader.sv",
    "rtl/sed_range_check.sv",
    "rtl/sed_reset_mux.sv",
    "rtl/sed_scanner.sv",
    "rtl/sed_sram_128x64.sv",
    "rtl/sed_sram_256x128.sv",
    "rtl/sed_sram_256x256.sv",
    "rtl/sed_sync.sv",
    "rtl/sed_sync_fall.sv",
    "rtl/sed_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_hi",
      "period_ns": 1.2345,
      "target_ns": 1.2345
    },
    {
      "port": "pll_lo",
      "period_ns": 2.4691,
      "target_ns": 2.4691
    },
    {
      "port": "es_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "es_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "propus_sed_tb",
    "files": [
      "tb/ahb_lite_checker.sv",
      "tb/clock_pulse_checker.sv",
      "tb/record_port_checker.sv",
      "tb/stream_port_checker.sv",
      "tb/propus_sed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=errors",
      "+test=review",
      "+test=headers",
      "+test=headers_extended",
      "+test=backpressure",
      "+test=rate",
      "+test=ahb",
      "+test=resets",
      "+test=reset_sweep"
    ],
    "seconds": 40
  },
  "spec": "doc/specification.rst",
  "model": "model/predict.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_bins_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
