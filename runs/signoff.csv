name,figure,value
muriqui_crx,bench_cycles_per_bit,28
muriqui_crx,bench_sustained_start_ns,2.46692e+06
muriqui_crx,cell_area_um2,928009
muriqui_crx,core_area_um2,2.50582e+06
muriqui_crx,die_area_um2,5.31764e+06
muriqui_crx,excepted_endpoints,1098
muriqui_crx,exceptions,30
muriqui_crx,hold_slack_ns,0.050236
muriqui_crx,max_delays_ns,78.426
muriqui_crx,multicycles,12
muriqui_crx,period_ns,7.142
muriqui_crx,power_mw,50.9475
muriqui_crx,setup_slack_ns,0.195906
muriqui_crx,synth_cells,101543
muriqui_crx,timed_endpoints,84448
muriqui_crx,wire_length_um,2.67769e+06
