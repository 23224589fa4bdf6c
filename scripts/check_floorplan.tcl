source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set failures 0

proc result {item ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# the specification's targets
set target_utilization 52.0
set utilization_tolerance 2.0
set aspect_min 3.0
set aspect_max 4.0
set top_signal_level 5
set chain_count 8
set gap_tolerance 0.5

# settings
set utilization_ok [expr {abs($utilization * 100.0 - $target_utilization) < 1e-6}]
result "settings:utilization" $utilization_ok "[expr {$utilization * 100.0}] %, the specification's $target_utilization %"

set layers_ok 1
foreach name [concat [list $min_routing_layer $max_routing_layer] $pin_hor_layers $pin_ver_layers] {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal_level} {
    set layers_ok 0
  }
}
result "settings:layers" $layers_ok \
  "signals on $min_routing_layer to $max_routing_layer, pins on [concat $pin_ver_layers $pin_hor_layers], Metal1 to Metal5 allowed"

set slots_ok [expr {[lsort -integer [concat $north_history_slots $south_history_slots]] eq {0 1 2 3 4 5 6 7 8 9 10 11} \
  && [llength $north_history_slots] == 6 && [lsort [list $north_pair $south_pair]] eq {0 1}}]
result "settings:rows" $slots_ok "north slots $north_history_slots pair $north_pair, south slots $south_history_slots pair $south_pair"

set gaps_ok [expr {abs($history_gap - 10.0) <= $gap_tolerance && $group_gap == 20.0 && $pair_gap == 50.0 && $macro_halo > 0}]
result "settings:gaps" $gaps_ok "history $history_gap, group $group_gap, pair $pair_gap, halo $macro_halo um"

# area
set core [$block getCoreArea]
set die [$block getDieArea]
# spare cells are reported apart: the target is the design's own cells
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set placed_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_text [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2; spares %.0f um2 more)" \
  $placed_utilization $cell_area $macro_area [expr {$core_width * $core_height}] $spare_area]
# The target is defined on the placed design before the clock tree; a routed database holds the
# tree, hold buffers and repairs, so there the figure is reported and the placed database judged.
if {[info exists ::env(CHECK_ROUTED)]} {
  puts [format "INFO  %-22s %s on this routed database; the target is judged on the placed database" \
    utilization $utilization_text]
} else {
  result "utilization" [expr {abs($placed_utilization - $target_utilization) <= $utilization_tolerance}] \
    $utilization_text
}

set aspect [expr {$core_width / $core_height}]
result "aspect" [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
  [format "%.2f (core %.2f x %.2f um)" $aspect $core_width $core_height]

# macros: index from the instance name, as the floorplan finds them
proc bank_index {inst} {
  set path [regsub {\.[^.]*$} [$inst getName] ""]
  return [lindex [regexp -all -inline {[0-9]+} $path] end]
}

array unset history
array unset coef
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $history_master} {
    set history([bank_index $inst]) $inst
  } elseif {$master_name eq $coef_master} {
    set coef([bank_index $inst]) $inst
  }
}
set found_ok [expr {[lsort -integer [array names history]] eq {0 1 2 3 4 5 6 7 8 9 10 11} \
  && [lsort -integer [array names coef]] eq {0 1 2 3} && [llength $macros] == 16}]
result "macros:found" $found_ok "[array size history] history banks, [array size coef] coefficient banks, [llength $macros] macros"

set legal_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend legal_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend legal_faults "[$inst getName] leaves the core at [box_text $box]"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 || [$box xMax] % $grid != 0 || [$box yMax] % $grid != 0} {
    lappend legal_faults "[$inst getName] is off the manufacturing grid at [box_text $box]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[string compare [$inst getName] [$other getName]] < 0 \
        && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] \
        && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend legal_faults "[$inst getName] overlaps [$other getName]"
    }
  }
}
result "macros:legal" [expr {[llength $legal_faults] == 0}] \
  [expr {[llength $legal_faults] ? [join $legal_faults "; "] : "inside the core, on the grid, no overlap"}]

# rows: both pin edges on the spine, each row flush with its core edge
proc signal_pin_box {inst} {
  set x0 ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    } else {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

set gap_boxes {}
foreach row {north south} {
  if {$row eq "north"} {
    set slots $north_history_slots
    set pair $north_pair
    set orient R0
  } else {
    set slots $south_history_slots
    set pair $south_pair
    set orient MX
  }
  set row_insts [list \
    $history([lindex $slots 0]) $history([lindex $slots 1]) $history([lindex $slots 2]) \
    $coef([expr {2 * $pair}]) $coef([expr {2 * $pair + 1}]) \
    $history([lindex $slots 3]) $history([lindex $slots 4]) $history([lindex $slots 5])]
  set faults {}
  set pin_edge ""
  foreach inst $row_insts {
    set box [$inst getBBox]
    lassign [signal_pin_box $inst] pin_x0 pin_y0 pin_x1 pin_y1
    if {[$inst getOrient] ne $orient} {
      lappend faults "[$inst getName] is [$inst getOrient]"
    }
    if {$row eq "north"} {
      set facing [expr {$pin_y0 == [$box yMin]}]
      set edge [$box yMin]
      set flush [expr {[[$inst getMaster] getName] ne $history_master || [$box yMax] == [$core yMax]}]
    } else {
      set facing [expr {$pin_y1 == [$box yMax]}]
      set edge [$box yMax]
      set flush [expr {[[$inst getMaster] getName] ne $history_master || [$box yMin] == [$core yMin]}]
    }
    if {!$facing} {
      lappend faults "[$inst getName] has its pins away from the spine"
    }
    if {!$flush} {
      lappend faults "[$inst getName] is not flush with the [set row] core edge"
    }
    if {$pin_edge eq ""} {
      set pin_edge $edge
    } elseif {$edge != $pin_edge} {
      lappend faults "[$inst getName] pin edge at [microns $edge], row at [microns $pin_edge]"
    }
  }
  result "macros:$row" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "$orient, pins on the spine at [microns $pin_edge] um, slots $slots, pair $pair"}]

  set faults {}
  set spacing_text {}
  foreach west [lrange $row_insts 0 end-1] east [lrange $row_insts 1 end] expected [list $history_gap $history_gap 20.0 50.0 20.0 $history_gap $history_gap] {
    set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    lappend spacing_text [format "%.2f" $gap]
    if {abs($gap - $expected) > $gap_tolerance} {
      lappend faults "[format %.2f $gap] um between [$west getName] and [$east getName], $expected expected"
    }
    if {$expected == $history_gap} {
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      lappend gap_boxes [list [$west_box xMax] [expr {max([$west_box yMin], [$east_box yMin])}] \
        [$east_box xMin] [expr {min([$west_box yMax], [$east_box yMax])}]]
    }
  }
  result "gaps:$row" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "west to east $spacing_text um"}]
}

# keep-outs: a placement blockage over each history gap, and no rows or cells in the halos
set missing 0
foreach gap $gap_boxes {
  lassign $gap x0 y0 x1 y1
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      set covered 1
    }
  }
  if {!$covered} {
    incr missing
  }
}
result "keepout:gaps" [expr {$missing == 0 && [llength $gap_boxes] == 8}] \
  "[expr {[llength $gap_boxes] - $missing}] of [llength $gap_boxes] history gaps under a placement blockage"

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
set row_intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $x0 && [$row_box xMin] < $x1 && [$row_box yMax] > $y0 && [$row_box yMin] < $y1} {
      incr row_intruders
    }
  }
}
# cells count only once legalized, since global placement leaves them between rows
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [[$row getBBox] yMin] 1
}
set legalized 1
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && ![dict exists $row_origins [[$cell getBBox] yMin]]} {
    set legalized 0
    break
  }
}
if {$legalized} {
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$cell_box xMax] > [$box xMin] - $halo && [$cell_box xMin] < [$box xMax] + $halo \
          && [$cell_box yMax] > [$box yMin] - $halo && [$cell_box yMin] < [$box yMax] + $halo} {
        incr intruders
      }
    }
  }
  set halo_text "$row_intruders rows and $intruders cells within $macro_halo um of a macro"
} else {
  set halo_text "$row_intruders rows within $macro_halo um of a macro, cells not legalized yet"
}
result "keepout:halos" [expr {$row_intruders == 0 && $intruders == 0}] $halo_text

# pins by side
set spine_y0 [expr {[$core yMin] + [[$history(0) getMaster] getHeight]}]
set spine_y1 [expr {[$core yMax] - [[$history(0) getMaster] getHeight]}]
set north_x0 [[$coef([expr {2 * $north_pair}]) getBBox] xMax]
set north_x1 [[$coef([expr {2 * $north_pair + 1}]) getBBox] xMin]
set south_x0 [[$coef([expr {2 * $south_pair}]) getBBox] xMax]
set south_x1 [[$coef([expr {2 * $south_pair + 1}]) getBBox] xMin]
set faults {}
set counts [dict create north 0 south 0 west 0 supply 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          lappend faults "$name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    dict incr counts supply
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > $top_signal_level} {
    lappend faults "$name is above Metal5"
  }
  if {[string match smp_* $name]} {
    if {[$box yMax] != [$die yMax] || [$box xMin] < $north_x0 || [$box xMax] > $north_x1} {
      lappend faults "$name is not on the north edge between the north pair's banks"
    }
    dict incr counts north
  } elseif {[string match res_* $name]} {
    if {[$box yMin] != [$die yMin] || [$box xMin] < $south_x0 || [$box xMax] > $south_x1} {
      lappend faults "$name is not on the south edge between the south pair's banks"
    }
    dict incr counts south
  } else {
    if {[$box xMin] != [$die xMin] || [$box yMin] < $spine_y0 || [$box yMax] > $spine_y1} {
      lappend faults "$name is not on the west edge of the spine"
    }
    dict incr counts west
  }
}
result "pins" [expr {[llength $faults] == 0 && [dict get $counts supply] > 0}] \
  [expr {[llength $faults] ? "[llength $faults] misplaced: [join [lrange $faults 0 9] {; }]" : \
    "[dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west, supplies on TopMetal1"}]

# scan: every flip-flop a scan flip-flop; chains once stitched
proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

set scan_flops {}
set plain_flops 0
set stitched_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched_flops
    }
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result "scan:flops" [expr {$plain_flops == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flip-flops, $plain_flops plain"

# follows the scan path from a net through buffers and lockup latches to the next scan input or port
proc next_in_chain {net} {
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $inst]} {
        if {$pin eq "SCD"} {
          return [list flop $inst]
        }
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|dllrq|dlhq)} $master] && $pin in {A D}} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

source flow/clock_source.tcl

set claimed [expr {$scan_stitched || $stitched_flops > 0}]
if {!$claimed} {
  puts [format "NOTE  %-22s %s" "scan:chains" \
    "not stitched yet: [llength $scan_flops] scan flip-flops with open scan inputs, stitching follows placement"]
} else {
  set faults {}
  set chained 0
  set chain_text {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL" || [$start getNet] eq "NULL"} {
      lappend faults "scan_in\[$chain\] is missing or open"
      continue
    }
    set length 0
    set clocks {}
    set step [next_in_chain [$start getNet]]
    while {[lindex $step 0] eq "flop" && $length <= [llength $scan_flops]} {
      set flop [lindex $step 1]
      incr length
      lappend clocks [clock_source $flop]
      set q [$flop findITerm Q]
      if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        set step {}
        break
      }
      set step [next_in_chain [$q getNet]]
    }
    set clocks [lsort -unique $clocks]
    set expected_clock [expr {$chain == 0 ? "clk_fabric" : "clk_core"}]
    if {$step ne [list port "scan_out\[$chain\]"]} {
      lappend faults "chain $chain from scan_in\[$chain\] does not end at scan_out\[$chain\]"
    }
    if {$clocks ne [list $expected_clock]} {
      lappend faults "chain $chain is clocked by [expr {$clocks eq {} ? {nothing} : $clocks}], $expected_clock expected"
    }
    incr chained $length
    lappend chain_text $length
  }
  if {$chained != [llength $scan_flops]} {
    lappend faults "$chained of [llength $scan_flops] scan flip-flops on the chains"
  }
  result "scan:chains" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join $faults "; "] : "$chain_count chains of $chain_text flip-flops"}]
}

if {$failures > 0} {
  puts "floorplan check: $failures items failed"
  exit 1
}
puts "floorplan check: all items passed"
exit 0
