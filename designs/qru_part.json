{
  "top": "qru_part",
  "files": [
    "rtl/qru_part.sv",
    "rtl/qru_seq.sv",
    "rtl/qru_lane.sv",
    "rtl/qru_rotgen.sv",
    "rtl/qru_sram_1024x64.sv",
    "rtl/qru_clock_gate.sv",
    "rtl/qru_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.435,
      "target_ns": 9.435
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": null,
  "bench": {
    "top": "qru_tb",
    "files": [
      "rtl/qru_top.sv",
      "rtl/qru_stage.sv",
      "rtl/qru_stage_control.sv",
      "rtl/qru_stage_flags.sv",
      "rtl/qru_distrib.sv",
      "rtl/qru_merge.sv",
      "rtl/qru_ring.sv",
      "rtl/qru_ring_port.sv",
      "rtl/qru_sync.sv",
      "rtl/qru_reset_sync.sv",
      "tb/qru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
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
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/qru_part.sdc"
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
