source flow/settings.tcl
set design_input $build_dir/pdn/mtd.odb
source flow/load.tcl
set out_dir $build_dir/place_global
file mkdir $out_dir/reports

# every endpoint constrained, every register clocked
# scan data and enable pins stay open from the swap to the stitching, so those alone are let pass
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_messages [utl::teeStringEnd]
set setup_faults 0
set open_scan_pins 0
foreach line [split $setup_messages "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
    continue
  }
  set pin [sta::find_pin $line]
  if {$pin ne "NULL" && [regexp {/(SCD|SCE)$} $line] && [$pin net] eq "NULL"} {
    incr open_scan_pins
    continue
  }
  puts "setup fault: $line"
  incr setup_faults
}
puts "check_setup: $setup_faults faults, $open_scan_pins scan pins open until stitching"
if {$setup_faults > 0} {
  utl::error FLW 20 "check_setup is not clean"
}

# ports buffered, so that no port drives or loads logic directly
buffer_ports

set_routing_layers -signal $min_routing_layer-$max_routing_layer
if {$timing_driven_placement} {
  global_placement -density $place_density -timing_driven
} else {
  global_placement -density $place_density
}
estimate_parasitics -placement

report_design_area
set report [open $out_dir/reports/timing.txt w]
puts $report [format "slow worst slack %.3f ns, tns %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
close $report

write_db $out_dir/mtd.odb
