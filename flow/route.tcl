source flow/settings.tcl
set design_input $build_dir/route_global/mtd.odb
set ::clock_tree_built 1
source flow/load.tcl
# as in the clock tree stage
set_false_path -hold -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fabric]
set out_dir $build_dir/route
file mkdir $out_dir/reports

# fill before the router, without decap cells, which break Metal1 spacing
filler_placement $fill_cells
global_connect

# the route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
detailed_route -output_drc $out_dir/reports/drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $out_dir/reports/antennas.txt
write_db $out_dir/mtd.odb

# timing on extracted parasitics
extract_parasitics -ext_model_file $rcx_rules
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $out_dir/reports/timing_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out_dir/reports/hold_fast.txt
set report [open $out_dir/reports/timing.txt w]
puts $report [format "slow worst slack %.3f ns, tns %.3f ns, fast hold %.3f ns, slow hold %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
close $report
