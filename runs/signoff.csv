name,figure,value
oshun_cpd,bench_stall_cycles,0
oshun_cpd,bench_update_cycles,4168
oshun_cpd,cell_area_um2,851315
oshun_cpd,core_area_um2,2.19001e+06
oshun_cpd,die_area_um2,2.2828e+06
oshun_cpd,excepted_endpoints,0
oshun_cpd,exceptions,3
oshun_cpd,hold_slack_ns,0.116565
oshun_cpd,period_ns,7.518
oshun_cpd,power_mw,36.2894
oshun_cpd,setup_slack_ns,0.704345
oshun_cpd,synth_cells,43496
oshun_cpd,timed_endpoints,39414
oshun_cpd,wire_length_um,2.85526e+06
oshun_cpd_compact,bench_stall_cycles,0
oshun_cpd_compact,bench_update_cycles,4168
oshun_cpd_compact,cell_area_um2,860407
oshun_cpd_compact,core_area_um2,1.6745e+06
oshun_cpd_compact,die_area_um2,1.75576e+06
oshun_cpd_compact,excepted_endpoints,0
oshun_cpd_compact,exceptions,3
oshun_cpd_compact,hold_slack_ns,0.088283
oshun_cpd_compact,period_ns,7.518
oshun_cpd_compact,power_mw,36.9181
oshun_cpd_compact,setup_slack_ns,0.835953
oshun_cpd_compact,synth_cells,43277
oshun_cpd_compact,timed_endpoints,39636
oshun_cpd_compact,wire_length_um,2.64141e+06
oshun_cpd_compact_eco2,bench_stall_cycles,0
oshun_cpd_compact_eco2,bench_update_cycles,4168
oshun_cpd_compact_eco2,cell_area_um2,860407
oshun_cpd_compact_eco2,core_area_um2,1.6745e+06
oshun_cpd_compact_eco2,die_area_um2,1.75576e+06
oshun_cpd_compact_eco2,excepted_endpoints,0
oshun_cpd_compact_eco2,exceptions,3
oshun_cpd_compact_eco2,hold_slack_ns,0.088283
oshun_cpd_compact_eco2,period_ns,7.518
oshun_cpd_compact_eco2,power_mw,36.9182
oshun_cpd_compact_eco2,setup_slack_ns,0.835953
oshun_cpd_compact_eco2,synth_cells,43524
oshun_cpd_compact_eco2,timed_endpoints,39640
oshun_cpd_compact_eco2,wire_length_um,2.64336e+06
oshun_cpd_eco1,bench_stall_cycles,0
oshun_cpd_eco1,bench_update_cycles,4168
oshun_cpd_eco1,cell_area_um2,853581
oshun_cpd_eco1,core_area_um2,2.19001e+06
oshun_cpd_eco1,die_area_um2,2.2828e+06
oshun_cpd_eco1,excepted_endpoints,0
oshun_cpd_eco1,exceptions,3
oshun_cpd_eco1,hold_slack_ns,0.117645
oshun_cpd_eco1,period_ns,7.518
oshun_cpd_eco1,power_mw,36.3512
oshun_cpd_eco1,setup_slack_ns,0.703019
oshun_cpd_eco1,synth_cells,43277
oshun_cpd_eco1,timed_endpoints,39444
oshun_cpd_eco1,wire_length_um,2.89471e+06
oshun_cpd_fast,bench_stall_cycles,0
oshun_cpd_fast,bench_update_cycles,4168
oshun_cpd_fast,cell_area_um2,913015
oshun_cpd_fast,core_area_um2,1.6745e+06
oshun_cpd_fast,die_area_um2,1.75576e+06
oshun_cpd_fast,excepted_endpoints,0
oshun_cpd_fast,exceptions,4
oshun_cpd_fast,hold_slack_ns,0.106932
oshun_cpd_fast,period_ns,6.25
oshun_cpd_fast,power_mw,36.8397
oshun_cpd_fast,setup_slack_ns,0.222717
oshun_cpd_fast,synth_cells,45420
oshun_cpd_fast,timed_endpoints,41428
oshun_cpd_fast,wire_length_um,2.95637e+06
oshun_cpd_lp,bench_stall_cycles,0
oshun_cpd_lp,bench_update_cycles,4168
oshun_cpd_lp,cell_area_um2,902582
oshun_cpd_lp,core_area_um2,1.6745e+06
oshun_cpd_lp,die_area_um2,1.75576e+06
oshun_cpd_lp,excepted_endpoints,0
oshun_cpd_lp,exceptions,4
oshun_cpd_lp,hold_slack_ns,0.10439
oshun_cpd_lp,period_ns,7.518
oshun_cpd_lp,power_mw,30.597
oshun_cpd_lp,setup_slack_ns,0.297202
oshun_cpd_lp,synth_cells,43994
oshun_cpd_lp,timed_endpoints,41428
oshun_cpd_lp,wire_length_um,2.89494e+06
