{
  "top": "ces_top",
  "files": [
    "rtl/ces_sync.v",
    "rtl/ces_reset_sync.v",
    "rtl/ces_icg.v",
    "rtl/ces_clock_mux.v",
    "rtl/ces_jb_ram.v",
    "rtl/ces_state_ram.v",
    "rtl/ces_pts_ram.v",
    "rtl/ces_mem_clear.v",
    "rtl/gem_ingress.v",
    "rtl/jbuf.v",
    "rtl/sample_fifo.v",
    "rtl/tdu.v",
    "rtl/ces_prefix_add40.v",
    "rtl/dpll_mult.v",
    "rtl/dpll.v",
    "rtl/perf_counters.v",
    "rtl/cfg_link.v",
    "rtl/ahb_regs.v",
    "rtl/trib_link.v",
    "rtl/nco_serializer.v",
    "rtl/ces_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tdm_ref",
      "period_ns": 15.258,
      "target_ns": 15.258
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tdm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ces_tb",
    "files": [
      "model/ces_model.v",
      "tb/ces_ahb_master.sv",
      "tb/ces_gem_source.sv",
      "tb/ces_trib_monitor.sv",
      "tb/ces_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=playout",
      "+test=resets",
      "+test=errors",
      "+test=dpll",
      "+test=ahb",
      "+test=queue_restart",
      "+test=queue_entries",
      "+test=lock_hysteresis",
      "+test=lock_word",
      "+test=lock_limits",
      "+test=lock_resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ces_model.v",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/ces_top/setup.tcl",
    "sdc": [
      "constraints/ces_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Power Efficient Polyphase Sharpened CIC Decimation Filter for Sigma-Delta ADCs",
      "Simplified Zero-Rotated CIC Decimators"
    ]
  }
}
