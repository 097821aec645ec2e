name,figure,value
esq,bench_cycles,20268
esq,bench_egress_mpps,675
esq,bench_ingress_mpps,606.1
esq,bench_latency_max_cycles,35
esq,bench_latency_min_cycles,35
esq,cell_area_um2,6899.56
esq,core_area_um2,238536
esq,die_area_um2,242826
esq,excepted_endpoints,7883
esq,exceptions,15
esq,hold_slack_ns,0.008873
esq,latency_spread_cycles,0
esq,max_delays_ns,10.741
esq,period_ns,0.741
esq,power_mw,439.322
esq,setup_slack_ns,0.032804
esq,synth_cells,23875
esq,timed_endpoints,34027
esq,wire_length_um,1.4983e+06
esq_egress,bench_cycles,20268
esq_egress,bench_egress_mpps,675
esq_egress,bench_ingress_mpps,606.1
esq_egress,bench_latency_max_cycles,35
esq_egress,bench_latency_min_cycles,35
esq_egress,cell_area_um2,11179.3
esq_egress,core_area_um2,35345.4
esq_egress,die_area_um2,36445.6
esq_egress,excepted_endpoints,0
esq_egress,exceptions,2
esq_egress,hold_slack_ns,0.010696
esq_egress,period_ns,0.741
esq_egress,power_mw,56.5397
esq_egress,setup_slack_ns,0.012591
esq_egress,synth_cells,55401
esq_egress,timed_endpoints,61216
esq_egress,wire_length_um,938881
esq_lane,bench_cycles,20268
esq_lane,bench_egress_mpps,675
esq_lane,bench_ingress_mpps,606.1
esq_lane,bench_latency_max_cycles,35
esq_lane,bench_latency_min_cycles,35
esq_lane,cell_area_um2,10697.7
esq_lane,core_area_um2,31073.9
esq_lane,die_area_um2,31482.7
esq_lane,excepted_endpoints,0
esq_lane,exceptions,2
esq_lane,hold_slack_ns,0.008378
esq_lane,period_ns,0.741
esq_lane,power_mw,90.4387
esq_lane,setup_slack_ns,0.003682
esq_lane,synth_cells,54860
esq_lane,timed_endpoints,59340
esq_lane,wire_length_um,980653
