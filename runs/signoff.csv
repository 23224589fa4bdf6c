name,figure,value
mtd,bench_gate_cycles,48
mtd,cell_area_um2,866459
mtd,core_area_um2,5.37589e+06
mtd,die_area_um2,5.4201e+06
mtd,excepted_endpoints,9626
mtd,exceptions,10
mtd,hold_slack_ns,0.08199
mtd,max_delays_ns,10
mtd,period_ns,10
mtd,power_mw,14.507
mtd,setup_slack_ns,0.229975
mtd,synth_cells,32233
mtd,timed_endpoints,32460
mtd,wire_length_um,3.88197e+06
