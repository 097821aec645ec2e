rtl/esq_pkg.sv
rtl/esq_clock_gate.sv
rtl/esq_mem_stage.sv
rtl/esq_egress_beats.sv
rtl/esq_egress_config.sv
rtl/esq_egress_descriptor.sv
rtl/esq_egress_encap.sv
rtl/esq_egress_merge.sv
rtl/esq_egress_output.sv
rtl/esq_egress_shifter.sv
rtl/esq_egress_reset.sv
rtl/esq_egress_templates.sv
rtl/esq_egress_window.sv
rtl/esq_egress.sv
