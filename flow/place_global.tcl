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

source flow/regions.tcl

# density from the free rows
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set place_density [format %.2f [expr {$cell_area / $row_area + $place_density_margin}]]
puts [format "cells %.0f um2 over free rows %.0f um2: target density %s" $cell_area $row_area $place_density]

# only the bank bands stay regions, for the legaliser and every later stage
foreach region [$block getRegions] {
  if {![string match bank* [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}
set bank_regions {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [lindex [$region getGroups] 0]
  lappend bank_regions [list [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# The fixed bank cells' nets are left out of the placer's timing repair, which stops on some
# of them (RSZ-2008 wire step options empty) and cannot move their cells anyway.
set held_nets {}
foreach entry $bank_regions {
  foreach inst [lindex $entry 2] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
      }
    }
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_placement -skip_initial_place -density $place_density -timing_driven \
  -timing_driven_net_reweight_overflow {25 15} -keep_resize_below_overflow 0
estimate_parasitics -placement

foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach entry $bank_regions {
  lassign $entry name box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
}

report_design_area
set report [open $out_dir/reports/timing.txt w]
puts $report [format "slow worst slack %.3f ns, tns %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
close $report

write_db $out_dir/mtd.odb
