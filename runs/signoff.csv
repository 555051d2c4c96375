name,figure,value
muriqui_crx,bench_cycles_per_bit,28
muriqui_crx,bench_sustained_start_ns,2.46692e+06
muriqui_crx,cell_area_um2,927801
muriqui_crx,core_area_um2,2.50582e+06
muriqui_crx,die_area_um2,5.31764e+06
muriqui_crx,excepted_endpoints,1102
muriqui_crx,exceptions,30
muriqui_crx,hold_slack_ns,0.029281
muriqui_crx,max_delays_ns,78.426
muriqui_crx,multicycles,12
muriqui_crx,period_ns,7.142
muriqui_crx,power_mw,51.8748
muriqui_crx,setup_slack_ns,0.072038
muriqui_crx,synth_cells,101543
muriqui_crx,timed_endpoints,84450
muriqui_crx,wire_length_um,2.67558e+06
muriqui_crx_eco,bench_cycles_per_bit,28
muriqui_crx_eco,bench_relock_ms,0.125
muriqui_crx_eco,bench_sustained_start_ns,2.4702e+06
muriqui_crx_eco,cell_area_um2,949274
muriqui_crx_eco,core_area_um2,2.50582e+06
muriqui_crx_eco,die_area_um2,5.31764e+06
muriqui_crx_eco,excepted_endpoints,1152
muriqui_crx_eco,exceptions,31
muriqui_crx_eco,hold_slack_ns,0.028666
muriqui_crx_eco,max_delays_ns,78.426
muriqui_crx_eco,multicycles,12
muriqui_crx_eco,period_ns,7.142
muriqui_crx_eco,power_mw,53.6155
muriqui_crx_eco,setup_slack_ns,0.036215
muriqui_crx_eco,synth_cells,103498
muriqui_crx_eco,timed_endpoints,86244
muriqui_crx_eco,wire_length_um,2.84064e+06
