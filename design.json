{
  "top": "callander_bpu",
  "files": [
    "rtl/bpu_pkg.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_reset_sync.sv",
    "rtl/bpu_clock_gate.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/bpu_hash.sv",
    "rtl/bpu_ras.sv",
    "rtl/bpu_select.sv",
    "rtl/bpu_btb_group.sv",
    "rtl/bpu_btb.sv",
    "rtl/bpu_dir_base.sv",
    "rtl/bpu_dir_tagged.sv",
    "rtl/bpu_dir.sv",
    "rtl/bpu_checkpoint.sv",
    "rtl/bpu_side.sv",
    "rtl/bpu_redirect.sv",
    "rtl/bpu_update.sv",
    "rtl/bpu_ring_core.sv",
    "rtl/bpu_ring.sv",
    "rtl/callander_bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "callander_bpu_tb",
    "files": [
      "model/bpu_ref.sv",
      "tb/callander_bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=redirects +seed=3",
      "+test=limit +seed=4",
      "+test=calls +seed=5",
      "+test=training +seed=6",
      "+test=queue +seed=7",
      "+test=history +seed=8",
      "+test=ring +seed=9",
      "+test=core_reset +seed=10",
      "+test=ring_reset +seed=11",
      "+test=exceptions +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bpu_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/callander_bpu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multiple-Block Ahead Branch Predictors (ASPLOS VII, 1996)",
      "Zen 5's 2-Ahead Branch Predictor (Chips and Cheese)"
    ]
  }
}
