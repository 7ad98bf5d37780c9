{
  "top": "chn",
  "files": [
    "rtl/chn_pkg.sv",
    "rtl/chn_coef_pkg.sv",
    "rtl/agc.sv",
    "rtl/bin_sel.sv",
    "rtl/bus_fwd.sv",
    "rtl/cfg_cdc.sv",
    "rtl/cfg_regs.sv",
    "rtl/chn.sv",
    "rtl/clk_gate.sv",
    "rtl/farrow.sv",
    "rtl/fft64.sv",
    "rtl/fft_bfly.sv",
    "rtl/fft_ram.sv",
    "rtl/fft_sdf.sv",
    "rtl/fft_tmul.sv",
    "rtl/fft_twiddle.sv",
    "rtl/hist_ram.sv",
    "rtl/in_fifo.sv",
    "rtl/loop_filter.sv",
    "rtl/nco.sv",
    "rtl/pfb_coef.sv",
    "rtl/pfb_hist.sv",
    "rtl/pfb_mac.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/shadow_reg.sv",
    "rtl/sync.sv",
    "rtl/ted.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.889, "target_ns": 0.889},
    {"port": "ring_clk", "period_ns": 10,    "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "chn_tb",
    "files": ["tb/chn_tb_pkg.sv", "tb/chn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=raster6",
      "+test=impulse",
      "+test=overflow",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=same_bin",
      "+test=gates",
      "+test=lane",
      "+test=commit_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/channelizer.py",
  "macros": [
    {"name": "fakeregfile_64x64", "model": "macros/fakeregfile_64x64.sv"},
    {"name": "fakeregfile_32x46", "model": "macros/fakeregfile_32x46.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_input_msps", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "C. Y. Fung and S. C. Chan, A multistage filterbank-based channelizer and its multiplier-less realization, IEEE ISCAS 2002"
    ]
  }
}
