{
  "top": "ldl",
  "files": [
    "rtl/ldl_reset_sync.sv",
    "rtl/ldl_clock_gate.sv",
    "rtl/ldl_rev_bit.sv",
    "rtl/ldl_sram_256x128.sv",
    "rtl/ldl_sram_256x64.sv",
    "rtl/ldl_sram_256x32.sv",
    "rtl/ldl_fma.sv",
    "rtl/ldl_recip.sv",
    "rtl/ldl_pivot.sv",
    "rtl/ldl_bank.sv",
    "rtl/ldl_index.sv",
    "rtl/ldl_ctrl.sv",
    "rtl/ldl_ingress.sv",
    "rtl/ldl_egress.sv",
    "rtl/ldl_csr.sv",
    "rtl/ldl_desc_pipe.sv",
    "rtl/ldl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "clk_cfg",
      "period_ns": 1.874,
      "target_ns": 1.874
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldl_tb",
    "files": [
      "tb/ldl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.937",
      "+test=random +seed=11 +period_ns=0.937",
      "+test=stall +seed=12 +period_ns=0.937",
      "+test=cases +seed=13 +period_ns=0.937",
      "+test=errors +seed=14 +period_ns=0.937",
      "+test=abort +seed=15 +period_ns=0.937",
      "+test=csr +seed=16 +period_ns=0.937",
      "+test=resets +seed=17 +cfg_phase=1 +period_ns=0.937",
      "+test=minreset +seed=18 +sweep=start +period_ns=0.937",
      "+test=minreset +seed=19 +sweep=done +cfg_phase=1 +period_ns=0.937",
      "+test=desc +seed=20 +period_ns=0.937",
      "+test=stopped +seed=21 +period_ns=0.937"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ldl_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/ldl_func.sdc"
    ]
  },
  "goal": {
    "figure": "update_fma_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Asynchronous Multipliers with Variable-Delay Counters, section 2 (array multipliers built from parallel counters)",
      "SoC functional blocks on modular arithmetic, section 2.2 (multipliers with modified Booth recoding)"
    ]
  }
}
