name,figure,value
mtd,bench_gate_cycles,48
mtd,cell_area_um2,871952
mtd,core_area_um2,5.37589e+06
mtd,die_area_um2,5.4201e+06
mtd,excepted_endpoints,9926
mtd,exceptions,10
mtd,hold_slack_ns,0.083072
mtd,max_delays_ns,10
mtd,period_ns,10
mtd,power_mw,14.5396
mtd,setup_slack_ns,0.053479
mtd,synth_cells,32233
mtd,timed_endpoints,33071
mtd,wire_length_um,3.86986e+06
mtd_inhibit,bench_gate_cycles,48
mtd_inhibit,cell_area_um2,846799
mtd_inhibit,core_area_um2,5.37589e+06
mtd_inhibit,die_area_um2,5.4201e+06
mtd_inhibit,excepted_endpoints,9746
mtd_inhibit,exceptions,10
mtd_inhibit,hold_slack_ns,0.086593
mtd_inhibit,max_delays_ns,10
mtd_inhibit,period_ns,10
mtd_inhibit,power_mw,13.6087
mtd_inhibit,setup_slack_ns,0.057
mtd_inhibit,synth_cells,32267
mtd_inhibit,timed_endpoints,32674
mtd_inhibit,wire_length_um,3.82742e+06
