name,figure,value
dulnain,bench_ack_latency_max_cycles,11.83
dulnain,bench_payload_mbps,746
dulnain,cell_area_um2,798040
dulnain,core_area_um2,2.88799e+06
dulnain,die_area_um2,5.86608e+06
dulnain,excepted_endpoints,10957
dulnain,exceptions,30
dulnain,hold_slack_ns,0.008805
dulnain,max_delays_ns,8
dulnain,period_ns,8.47
dulnain,power_mw,113.146
dulnain,setup_slack_ns,0.284842
dulnain,synth_cells,37042
dulnain,timed_endpoints,32114
dulnain,wire_length_um,2.83551e+06
dulnain_b,bench_ack_latency_max_cycles,11.83
dulnain_b,bench_payload_mbps,746
dulnain_b,cell_area_um2,806058
dulnain_b,core_area_um2,2.88799e+06
dulnain_b,die_area_um2,5.86608e+06
dulnain_b,excepted_endpoints,10767
dulnain_b,exceptions,28
dulnain_b,hold_slack_ns,0.040182
dulnain_b,max_delays_ns,8
dulnain_b,period_ns,8.47
dulnain_b,power_mw,113.723
dulnain_b,setup_slack_ns,0.10029
dulnain_b,synth_cells,36135
dulnain_b,timed_endpoints,31734
dulnain_b,wire_length_um,2.82561e+06
