name,figure,value
esq_egress,bench_cycles,23809
esq_egress,bench_egress_mpps,675
esq_egress,bench_ingress_mpps,606.1
esq_egress,bench_latency_max_cycles,35
esq_egress,bench_latency_min_cycles,35
esq_egress,cell_area_um2,11561.8
esq_egress,core_area_um2,55049.4
esq_egress,die_area_um2,56333.7
esq_egress,excepted_endpoints,0
esq_egress,exceptions,2
esq_egress,hold_slack_ns,0.002008
esq_egress,period_ns,0.741
esq_egress,power_mw,54.6831
esq_egress,setup_slack_ns,-0.338594
esq_egress,synth_cells,54768
esq_egress,timed_endpoints,59996
esq_egress,wire_length_um,1.66166e+06
