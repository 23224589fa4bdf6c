source flow/settings.tcl
set design_input $build_dir/scan/mtd.odb
source flow/load.tcl
source flow/repair.tcl
set out_dir $build_dir/cts
file mkdir $out_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# trees for both clocks
# Leaves are clustered to the liberty fanout limit of 8. No non-default rule is applied, because
# repair_timing stops on the tree's rules (ODB-0445).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -macro_clustering_size $cts_macro_cluster_size \
  -macro_clustering_max_diameter $cts_macro_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none

# leaf buffers for lone sinks
# Sink clustering hung u_gate_seq.zero_q[5] and zero_q[4], 737 um apart beside
# their banks, on one leaf 1.2 mm away (run signoff-3: 256.8 ps at their clock
# pins at the typical corner, against 150). A register clock pin whose driver
# in the tree stands farther than lone_sink_reach um away gets a leaf buffer
# beside it, on the net it was on; lone sinks of one net within the cluster
# diameter of each other share one, up to the cluster size. On this tree the
# estimated slow-corner slew stays under 145 ps up to 400 um and reaches
# 240 to 700 ps beyond it, on 39 of 5,892 clock pins.
set lone_sink_reach 400.0
set lone_sink_buffer sg13g2_buf_4

proc clock_driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc iterm_place {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lone_sink_buffers {report_path} {
  global block dbu lone_sink_reach lone_sink_buffer cts_cluster_diameter cts_cluster_size
  set reach [expr {$lone_sink_reach * $dbu}]
  set diameter [expr {$cts_cluster_diameter * $dbu}]
  set far [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [clock_driver_place $net]
    if {$driver eq {}} {
      continue
    }
    lassign $driver dx dy
    lassign [iterm_place $iterm] x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $reach} {
      dict lappend far [$net getName] [list $iterm $x $y $distance]
    }
  }
  set report [open $report_path w]
  set master [[ord::get_db] findMaster $lone_sink_buffer]
  set added 0
  dict for {name sinks} $far {
    set net [$block findNet $name]
    while {[llength $sinks] > 0} {
      lassign [lindex $sinks 0] seed sx sy
      set group {}
      set rest {}
      foreach sink $sinks {
        lassign $sink iterm x y
        if {[llength $group] < $cts_cluster_size && abs($x - $sx) + abs($y - $sy) <= $diameter} {
          lappend group $sink
        } else {
          lappend rest $sink
        }
      }
      set sinks $rest
      incr added
      set buffer [odb::dbInst_create $block $master clkbuf_lone_$added]
      set leaf [odb::dbNet_create $block clknet_lone_$added]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $leaf
      set mx 0
      set my 0
      foreach sink $group {
        lassign $sink iterm x y distance
        $iterm disconnect
        $iterm connect $leaf
        set mx [expr {$mx + $x}]
        set my [expr {$my + $y}]
        puts $report [format "%-40s %8.1f um from the driver of %s, now on clkbuf_lone_%d" \
          [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {double($distance) / $dbu}] $name $added]
      }
      set count [llength $group]
      $buffer setLocation [expr {$mx / $count}] [expr {$my / $count}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts $report "leaf buffers added: $added"
  close $report
  return $added
}
estimate_parasitics -placement
utl::info FLW 51 "lone-sink leaf buffers: [lone_sink_buffers $out_dir/reports/lone_sinks.txt]"
detailed_placement
estimate_parasitics -placement

# port budgets now follow the propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

set report [open $out_dir/reports/timing.txt w]
puts $report [format "after the tree: slow worst slack %.3f ns, tns %.3f ns, fast hold %.3f ns, slow hold %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
close $report

# setup first, then hold against both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
set rebuffer_strings [remove_rebuffer_strings -setup_margin $setup_margin -repair_tns $tns_end_percent]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
estimate_parasitics -placement

set violations [check_placement -verbose -report_file_name $out_dir/reports/placement.txt]
if {$violations > 0} {
  utl::error FLW 50 "$violations placement violations"
}

# timing at both corners
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $out_dir/reports/timing_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out_dir/reports/hold_fast.txt
report_clock_skew -setup -scenes slow -digits 3 > $out_dir/reports/skew.txt
report_clock_skew -hold -scenes fast -digits 3 >> $out_dir/reports/skew.txt

set report [open $out_dir/reports/timing.txt a]
puts $report [format "after repair: slow worst slack %.3f ns, tns %.3f ns, fast hold %.3f ns, slow hold %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
  [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
close $report

# latency range at the registers, which the skew report overstates through the gates
report_clock_latency -scenes slow -digits 3 > $out_dir/reports/latency.txt
report_clock_latency -scenes fast -digits 3 >> $out_dir/reports/latency.txt

# cell area
set cell_area 0.0
set cell_count 0
set clock_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_buffers
  }
}
set report [open $out_dir/reports/area.txt w]
puts $report [format "cells        %d, %.0f um2" $cell_count $cell_area]
puts $report [format "clock buffers %d" $clock_buffers]
puts $report "rebuffer cells taken out of strings: $rebuffer_strings"
close $report

write_db $out_dir/mtd.odb
