name,figure,value
wmv_ihp,bench_checks_per_kcycle,2000
wmv_ihp,bench_record_to_freeze_cycles,8
wmv_ihp,bench_tap_to_freeze_cycles,10
wmv_ihp,cell_area_um2,643599
wmv_ihp,core_area_um2,967219
wmv_ihp,die_area_um2,999302
wmv_ihp,excepted_endpoints,1232
wmv_ihp,exceptions,7
wmv_ihp,hold_slack_ns,0.038019
wmv_ihp,max_delays_ns,5.714
wmv_ihp,period_ns,5.714
wmv_ihp,power_mw,70.4689
wmv_ihp,setup_slack_ns,0.0444
wmv_ihp,synth_cells,31393
wmv_ihp,timed_endpoints,24159
wmv_ihp,wire_length_um,2.8374e+06
