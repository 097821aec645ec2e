{
  "top": "esq_egress",
  "files": [
    "rtl/esq_pkg.sv",
    "rtl/esq_clock_gate.sv",
    "rtl/esq_mem_stage.sv",
    "rtl/esq_egress_beats.sv",
    "rtl/esq_egress_config.sv",
    "rtl/esq_egress_descriptor.sv",
    "rtl/esq_egress_encap.sv",
    "rtl/esq_egress_merge.sv",
    "rtl/esq_egress_output.sv",
    "rtl/esq_egress_shifter.sv",
    "rtl/esq_egress_reset.sv",
    "rtl/esq_egress_templates.sv",
    "rtl/esq_egress_window.sv",
    "rtl/esq_egress.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "esq_tb",
    "files": [
      "rtl/esq_lane_pkg.sv",
      "rtl/esq_mem_context.sv",
      "rtl/esq_mem_bucket.sv",
      "rtl/esq_bank_config.sv",
      "rtl/esq_bank_context.sv",
      "rtl/esq_bank_policer.sv",
      "rtl/esq_bank.sv",
      "rtl/esq_lane_input.sv",
      "rtl/esq_lane_sequencer.sv",
      "rtl/esq_lane_rewrite.sv",
      "rtl/esq_lane_checksum.sv",
      "rtl/esq_lane_staging.sv",
      "rtl/esq_lane_output.sv",
      "rtl/esq_lane.sv",
      "rtl/esq_sync.sv",
      "rtl/esq_reset.sv",
      "rtl/esq_advance.sv",
      "rtl/esq_apb.sv",
      "rtl/esq_config.sv",
      "rtl/esq_copy_queue.sv",
      "rtl/esq_dispatch.sv",
      "rtl/esq_ingress.sv",
      "rtl/esq_crossbar.sv",
      "rtl/esq.sv",
      "tb/esq_model.sv",
      "tb/esq_stimulus.sv",
      "tb/esq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_apb +seed=3",
      "+test=reset_both +seed=4",
      "+test=freeze +seed=5",
      "+test=apb +seed=6",
      "+test=framing +seed=7",
      "+test=rewrite +seed=8",
      "+test=policer +seed=9",
      "+test=copies +seed=10",
      "+test=encap +seed=12",
      "+test=freeze_config +seed=13"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_egress"
  },
  "spec": "doc/plan.rst",
  "model": "tb/esq_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/esq_egress/config.mk",
    "sdc": [
      "constraints/esq_egress.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
