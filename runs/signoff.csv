name,figure,value
wmv_asap7,bench_checks_per_kcycle,2000
wmv_asap7,bench_record_to_freeze_cycles,8
wmv_asap7,bench_tap_to_freeze_cycles,10
wmv_asap7,cell_area_um2,4230.2
wmv_asap7,core_area_um2,6246.8
wmv_asap7,die_area_um2,6614.8
wmv_asap7,excepted_endpoints,1232
wmv_asap7,exceptions,7
wmv_asap7,hold_slack_ns,0.007092
wmv_asap7,max_delays_ns,0.943
wmv_asap7,period_ns,0.943
wmv_asap7,power_mw,14.6605
wmv_asap7,setup_slack_ns,0.050739
wmv_asap7,synth_cells,21491
wmv_asap7,timed_endpoints,24729
wmv_asap7,wire_length_um,208548
wmv_asap7_1200,bench_checks_per_kcycle,2000
wmv_asap7_1200,bench_record_to_freeze_cycles,8
wmv_asap7_1200,bench_tap_to_freeze_cycles,10
wmv_asap7_1200,cell_area_um2,4218.52
wmv_asap7_1200,core_area_um2,6307.31
wmv_asap7_1200,die_area_um2,6677.06
wmv_asap7_1200,excepted_endpoints,1232
wmv_asap7_1200,exceptions,7
wmv_asap7_1200,hold_slack_ns,0.007358
wmv_asap7_1200,max_delays_ns,0.833
wmv_asap7_1200,period_ns,0.833
wmv_asap7_1200,power_mw,16.1389
wmv_asap7_1200,setup_slack_ns,0.013632
wmv_asap7_1200,synth_cells,21669
wmv_asap7_1200,timed_endpoints,24569
wmv_asap7_1200,wire_length_um,204046
wmv_asap7_eco,bench_checks_per_kcycle,2000
wmv_asap7_eco,bench_record_to_freeze_cycles,8
wmv_asap7_eco,bench_tap_to_freeze_cycles,10
wmv_asap7_eco,cell_area_um2,4235.62
wmv_asap7_eco,core_area_um2,6246.8
wmv_asap7_eco,die_area_um2,6614.8
wmv_asap7_eco,excepted_endpoints,1232
wmv_asap7_eco,exceptions,7
wmv_asap7_eco,hold_slack_ns,0.007128
wmv_asap7_eco,max_delays_ns,0.943
wmv_asap7_eco,period_ns,0.943
wmv_asap7_eco,power_mw,14.5154
wmv_asap7_eco,setup_slack_ns,0.036204
wmv_asap7_eco,synth_cells,21466
wmv_asap7_eco,timed_endpoints,24729
wmv_asap7_eco,wire_length_um,211359
wmv_ihp,bench_checks_per_kcycle,2000
wmv_ihp,bench_record_to_freeze_cycles,8
wmv_ihp,bench_tap_to_freeze_cycles,10
wmv_ihp,cell_area_um2,650012
wmv_ihp,core_area_um2,967219
wmv_ihp,die_area_um2,999302
wmv_ihp,excepted_endpoints,1232
wmv_ihp,exceptions,7
wmv_ihp,hold_slack_ns,0.052926
wmv_ihp,max_delays_ns,5.714
wmv_ihp,period_ns,5.714
wmv_ihp,power_mw,70.7138
wmv_ihp,setup_slack_ns,0.202587
wmv_ihp,synth_cells,31393
wmv_ihp,timed_endpoints,24864
wmv_ihp,wire_length_um,2.80356e+06
wmv_ihp_eco,bench_checks_per_kcycle,2000
wmv_ihp_eco,bench_record_to_freeze_cycles,8
wmv_ihp_eco,bench_tap_to_freeze_cycles,10
wmv_ihp_eco,cell_area_um2,654906
wmv_ihp_eco,core_area_um2,967219
wmv_ihp_eco,die_area_um2,999302
wmv_ihp_eco,excepted_endpoints,1232
wmv_ihp_eco,exceptions,7
wmv_ihp_eco,hold_slack_ns,0.09558
wmv_ihp_eco,max_delays_ns,5.714
wmv_ihp_eco,period_ns,5.714
wmv_ihp_eco,power_mw,70.4989
wmv_ihp_eco,setup_slack_ns,0.317655
wmv_ihp_eco,synth_cells,31377
wmv_ihp_eco,timed_endpoints,24864
wmv_ihp_eco,wire_length_um,2.8506e+06
wmv_ihp_spares,bench_checks_per_kcycle,2000
wmv_ihp_spares,bench_record_to_freeze_cycles,8
wmv_ihp_spares,bench_tap_to_freeze_cycles,10
wmv_ihp_spares,cell_area_um2,680863
wmv_ihp_spares,core_area_um2,967219
wmv_ihp_spares,die_area_um2,999302
wmv_ihp_spares,excepted_endpoints,1232
wmv_ihp_spares,exceptions,7
wmv_ihp_spares,hold_slack_ns,0.085953
wmv_ihp_spares,max_delays_ns,5.714
wmv_ihp_spares,period_ns,5.714
wmv_ihp_spares,power_mw,74.083
wmv_ihp_spares,setup_slack_ns,0.271654
wmv_ihp_spares,synth_cells,31377
wmv_ihp_spares,timed_endpoints,24955
wmv_ihp_spares,wire_length_um,2.98599e+06
wmv_ihp_spares_eco,bench_checks_per_kcycle,2000
wmv_ihp_spares_eco,bench_record_to_freeze_cycles,8
wmv_ihp_spares_eco,bench_tap_to_freeze_cycles,10
wmv_ihp_spares_eco,cell_area_um2,680863
wmv_ihp_spares_eco,core_area_um2,967219
wmv_ihp_spares_eco,die_area_um2,999302
wmv_ihp_spares_eco,excepted_endpoints,1236
wmv_ihp_spares_eco,exceptions,7
wmv_ihp_spares_eco,hold_slack_ns,0.085953
wmv_ihp_spares_eco,max_delays_ns,5.714
wmv_ihp_spares_eco,period_ns,5.714
wmv_ihp_spares_eco,power_mw,74.0925
wmv_ihp_spares_eco,setup_slack_ns,0.271659
wmv_ihp_spares_eco,synth_cells,31378
wmv_ihp_spares_eco,timed_endpoints,24957
wmv_ihp_spares_eco,wire_length_um,2.98851e+06
