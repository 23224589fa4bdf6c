source flow/settings.tcl
set design_input $build_dir/cts/mtd.odb
set ::clock_tree_built 1
source flow/load.tcl
# as in the clock tree stage
set_false_path -hold -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fabric]
set out_dir $build_dir/route_global
file mkdir $out_dir/reports
set block [ord::get_db_block]

# layers and capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the route, with congestion allowed so that the reports are written either way
utl::teeStringBegin
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out_dir/reports/congestion.rpt -allow_congestion -verbose
set route_messages [utl::teeStringEnd]
set overflow -1
if {[regexp {\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages -> overflow]} {
  set report [open $out_dir/reports/overflow.txt w]
  puts $report "total overflow $overflow"
  close $report
}

# timing on the global routes
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $out_dir/reports/timing_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out_dir/reports/hold_fast.txt
set report [open $out_dir/reports/timing.txt w]
puts $report [format "slow worst slack %.3f ns, tns %.3f ns, fast hold %.3f ns, slow hold %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/drv.txt

if {$overflow != 0} {
  write_db $out_dir/mtd_congested.odb
  utl::error FLW 60 [expr {$overflow < 0 ? "no overflow total in the router's report" : "$overflow overflow left after global routing"}]
}
write_db $out_dir/mtd.odb
