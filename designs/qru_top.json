{
  "top": "qru_top",
  "files": [
    "rtl/qru_top.sv",
    "rtl/qru_stage.sv",
    "rtl/qru_stage_control.sv",
    "rtl/qru_stage_flags.sv",
    "rtl/qru_distrib.sv",
    "rtl/qru_merge.sv",
    "rtl/qru_ring.sv",
    "rtl/qru_ring_port.sv",
    "rtl/qru_part.sv",
    "rtl/qru_seq.sv",
    "rtl/qru_lane.sv",
    "rtl/qru_rotgen.sv",
    "rtl/qru_sram_1024x64.sv",
    "rtl/qru_clock_gate.sv",
    "rtl/qru_sync.sv",
    "rtl/qru_reset_sync.sv",
    "rtl/qru_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "qru_tb",
    "files": [
      "tb/qru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chained",
      "+test=backpressure +seed=7",
      "+test=out_of_order",
      "+test=load_in_join",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=early_beat",
      "+test=first_access",
      "+test=short_reset",
      "+test=edge_cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qru_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "qru_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/qru_top.sdc"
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
