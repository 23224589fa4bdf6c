name,figure,value
mtd,bench_gate_cycles,48
mtd,cell_area_um2,871601
mtd,core_area_um2,5.37589e+06
mtd,die_area_um2,5.4201e+06
mtd,excepted_endpoints,9936
mtd,exceptions,10
mtd,hold_slack_ns,0.082249
mtd,max_delays_ns,10
mtd,period_ns,10
mtd,power_mw,14.2916
mtd,setup_slack_ns,0.230948
mtd,synth_cells,32280
mtd,timed_endpoints,33069
mtd,wire_length_um,3.82068e+06
mtd_inhibit,bench_gate_cycles,48
mtd_inhibit,cell_area_um2,873312
mtd_inhibit,core_area_um2,5.37589e+06
mtd_inhibit,die_area_um2,5.4201e+06
mtd_inhibit,excepted_endpoints,9946
mtd_inhibit,exceptions,10
mtd_inhibit,hold_slack_ns,0.082242
mtd_inhibit,max_delays_ns,10
mtd_inhibit,period_ns,10
mtd_inhibit,power_mw,14.306
mtd_inhibit,setup_slack_ns,0.230764
mtd_inhibit,synth_cells,32268
mtd_inhibit,timed_endpoints,33145
mtd_inhibit,wire_length_um,3.83799e+06
