{
  "top": "lecco_fdu",
  "files": [
    "rtl/fdu_pkg.sv",
    "rtl/fdu_clock_gate.sv",
    "rtl/fdu_sync.sv",
    "rtl/fdu_bank_sp.sv",
    "rtl/fdu_bank_tp.sv",
    "rtl/fdu_program_rom.sv",
    "rtl/fdu_multiplier.sv",
    "rtl/fdu_mac_lane.sv",
    "rtl/fdu_recip.sv",
    "rtl/fdu_seq.sv",
    "rtl/fdu_xbar.sv",
    "rtl/fdu_xform.sv",
    "rtl/fdu_ingress.sv",
    "rtl/fdu_egress.sv",
    "rtl/lecco_fdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.4,
      "target_ns": 7.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lecco_fdu_tb",
    "files": [
      "tb/lecco_fdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=framing",
      "+test=numeric",
      "+test=odd",
      "+test=single_joint",
      "+test=reset_sweep",
      "+test=stream",
      "+test=halves"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
