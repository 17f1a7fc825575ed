{
  "top": "rstore",
  "files": [
    "rtl/rstore_pkg.sv",
    "rtl/rstore.sv",
    "rtl/rstore_assembler.sv",
    "rtl/rstore_axi.sv",
    "rtl/rstore_band.sv",
    "rtl/rstore_bank.sv",
    "rtl/rstore_bist.sv",
    "rtl/rstore_clock_gate.sv",
    "rtl/rstore_clock_mux.sv",
    "rtl/rstore_clock_root.sv",
    "rtl/rstore_completion.sv",
    "rtl/rstore_distribution.sv",
    "rtl/rstore_drain.sv",
    "rtl/rstore_fifo.sv",
    "rtl/rstore_fp_add.sv",
    "rtl/rstore_fp_lzc.sv",
    "rtl/rstore_ingress.sv",
    "rtl/rstore_lane.sv",
    "rtl/rstore_lanes.sv",
    "rtl/rstore_regs.sv",
    "rtl/rstore_regs_counter.sv",
    "rtl/rstore_replay.sv",
    "rtl/rstore_reset_sync.sv",
    "rtl/rstore_resets.sv",
    "rtl/rstore_slice.sv",
    "rtl/rstore_slice_bist.sv",
    "rtl/rstore_sram_bank.sv",
    "rtl/rstore_sram_regfile.sv",
    "rtl/rstore_top_bist.sv",
    "rtl/rstore_tracker.sv",
    "rtl/rstore_xorshift.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6667,
      "target_ns": 1.6667
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rstore_tb",
    "files": [
      "tb/rstore_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collisions",
      "+test=gating",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=drain",
      "+test=ranges",
      "+test=specials",
      "+test=bist",
      "+test=regs +ram_fault=u_slice0*g_bank[3] +bist_fail_ram=12",
      "+test=idle",
      "+test=partial"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rstore_ref.py",
  "macros": [
    "rstore_slice",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/rstore.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_cycles_1024",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
