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
    "rtl/sky130/cce_clkgate.sv",
    "rtl/sky130/cce_sram_512x32.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=job_k4 +seed=1",
      "+test=stalls +case=job_k16 +max_sweeps=2 +threshold=101700000 +seed=2",
      "+test=rounds +case=pivot45 +seed=3",
      "+test=reset_sweep +seed=4",
      "+test=resets +case=correlated +seed=5",
      "+test=errors +seed=6",
      "+test=aborts +case=sat_accum +seed=7",
      "+test=pivots +cases=dup_coil,near_dup_coil,quiet_coil,limit_zero +seed=8",
      "+test=out_stalls +case=job_k4 +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cce_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/cce_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Abstraction Function",
      "Flush-point proofs to stuttering simulation"
    ]
  }
}
