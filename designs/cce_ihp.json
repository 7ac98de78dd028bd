{
  "top": "cce",
  "files": [
    "rtl/cce_pkg.sv",
    "rtl/cce_sync.sv",
    "rtl/cce_reset_sync.sv",
    "rtl/cce_ring.sv",
    "rtl/cce_revision_bit.sv",
    "rtl/cce_regs.sv",
    "rtl/cce_cmul.sv",
    "rtl/cce_lane.sv",
    "rtl/cce_pivot.sv",
    "rtl/cce_ingest.sv",
    "rtl/cce_xbar.sv",
    "rtl/cce_bank.sv",
    "rtl/cce_seq.sv",
    "rtl/cce_out.sv",
    "rtl/cce.sv",
    "rtl/ihp/cce_clkgate.sv",
    "rtl/ihp/cce_sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    "top": "cce_tb",
    "files": [
      "tb/cce_tb_pkg.sv",
      "tb/cce_tb_samples.sv",
      "tb/cce_tb_cmp.sv",
      "tb/cce_tb_ring.sv",
      "tb/cce_tb_case.sv",
      "tb/cce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cce_ihp.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
