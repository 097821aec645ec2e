rtl/esq_pkg.sv
rtl/esq_clock_gate.sv
rtl/esq_sync.sv
rtl/esq_reset.sv
rtl/esq_advance.sv
rtl/esq_apb.sv
rtl/esq_config.sv
rtl/esq_copy_queue.sv
rtl/esq_dispatch.sv
rtl/esq_ingress.sv
rtl/esq_crossbar.sv
rtl/esq.sv
