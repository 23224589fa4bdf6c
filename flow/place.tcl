source flow/settings.tcl
set design_input $build_dir/place_global/mtd.odb
source flow/load.tcl
source flow/repair.tcl
source flow/reports.tcl
set out_dir $build_dir/place
file mkdir $out_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/spares.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# slew, capacitance and fanout first, then legal rows
repair_design
detailed_placement
estimate_parasitics -placement

# setup with both corners loaded, hold after the clock tree
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
set rebuffer_strings [remove_rebuffer_strings -setup_margin $setup_margin -repair_tns $tns_end_percent]
detailed_placement
optimize_mirroring
estimate_parasitics -placement

report_sram_read_loads $out_dir/reports/sram_loads.txt

set violations [check_placement -verbose -report_file_name $out_dir/reports/placement.txt]
if {$violations > 0} {
  utl::error FLW 30 "$violations placement violations"
}
check_power_grid -net VDD -error_file $out_dir/reports/VDD.rpt
check_power_grid -net VSS -error_file $out_dir/reports/VSS.rpt

# timing at the slow corner
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $out_dir/reports/timing_slow.txt
set report [open $out_dir/reports/timing.txt w]
puts $report [format "slow worst slack %.3f ns, tns %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
puts $report [format "fast worst hold slack %.3f ns (before the clock tree)" \
  [sta::worst_slack -min -scene fast]]
puts $report "rebuffer cells taken out of strings: $rebuffer_strings"
close $report
report_worst_slack -max >> $out_dir/reports/timing.txt
report_tns >> $out_dir/reports/timing.txt

# utilization as the floorplan defines it: cells and macros over the core
# the requirements judge the design's own cells, so spares are counted apart
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $out_dir/reports/area.txt w]
puts $report [format "cells        %d, %.0f um2" $cell_count $cell_area]
puts $report [format "spares       %d, %.0f um2" $spare_count $spare_area]
puts $report [format "macros       %.0f um2" $macro_area]
puts $report [format "core         %.0f um2" $core_area]
puts $report [format "utilization  %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "with spares  %.1f %%" [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]]
close $report

write_db $out_dir/mtd.odb
write_def $out_dir/mtd.def

# picture
exec klayout -zz -r scripts/layout_png.py -rd layout_def=$out_dir/mtd.def \
  -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] -rd png=$out_dir/mtd.png >@ stdout 2>@ stderr
