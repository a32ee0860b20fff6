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
