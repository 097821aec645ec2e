rtl/esq_pkg.sv
rtl/esq_lane_pkg.sv
rtl/esq_clock_gate.sv
rtl/esq_mem_context.sv
rtl/esq_mem_bucket.sv
rtl/esq_mem_stage.sv
rtl/esq_bank_config.sv
rtl/esq_bank_context.sv
rtl/esq_bank_policer.sv
rtl/esq_bank.sv
rtl/esq_lane_input.sv
rtl/esq_lane_sequencer.sv
rtl/esq_lane_rewrite.sv
rtl/esq_lane_checksum.sv
rtl/esq_lane_staging.sv
rtl/esq_lane_output.sv
rtl/esq_lane.sv
