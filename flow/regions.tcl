# placement by data flow: regions at the bank pin edges, the datapath at the centre,
# the writer and result stage at the pair gaps, control at the west end
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc box_um {box} {
  return [list [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}] \
    [expr {double([$box xMax]) / $::dbu}] [expr {double([$box yMax]) / $::dbu}]]
}

proc add_region {name box} {
  lassign $box lx ly ux uy
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [um $lx] [um $ly] [um $ux] [um $uy]
  set ::region_box($name) $box
  set ::region_group($name) [odb::dbGroup_create $region $name]
  set ::region_members($name) {}
}

proc join_region {name inst} {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    return 0
  }
  $::region_group($name) addInst $inst
  lappend ::region_members($name) $inst
  return 1
}

# names are matched without the escapes that the netlist puts before brackets
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc join_by_name {name patterns} {
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        join_region $name $inst
        break
      }
    }
  }
}

proc is_signal {net} {
  return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && ![$net isSpecial]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# geometry of the macro rows
set history_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $history_master} {
    regexp {u_hist\[([0-9]+)\]} [plain_name $inst] -> bank
    set history_sram($bank) $inst
    lappend history_banks $bank
  }
}
set history_banks [lsort -integer $history_banks]
set coef_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $coef_master} {
    lappend coef_boxes [box_um [$inst getBBox]]
  }
}
set pair_lx [tcl::mathfunc::min {*}[lmap box $coef_boxes {lindex $box 0}]]
set pair_ux [tcl::mathfunc::max {*}[lmap box $coef_boxes {lindex $box 2}]]
set north_coef_uy [tcl::mathfunc::max {*}[lmap box $coef_boxes {lindex $box 3}]]
set south_coef_ly [tcl::mathfunc::min {*}[lmap box $coef_boxes {lindex $box 1}]]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy

# the spine's edges on whole rows, so that the legaliser can use every row of a band
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set spine_ly [expr {[lindex [box_um [$history_sram([lindex $south_history_slots 0]) getBBox]] 3] + $macro_halo}]
set spine_ly [expr {$core_ly + ceil(($spine_ly - $core_ly) / $row_height - 1e-6) * $row_height}]
set spine_uy [expr {[lindex [box_um [$history_sram([lindex $north_history_slots 0]) getBBox]] 1] - $macro_halo}]
set spine_uy [expr {$core_ly + floor(($spine_uy - $core_ly) / $row_height + 1e-6) * $row_height}]
set centre_x [expr {($pair_lx + $pair_ux) / 2.0}]

# read registers, read clock gate and the bank's own control gates at its pin edge
foreach bank $history_banks {
  lassign [box_um [$history_sram($bank) getBBox]] lx ly ux uy
  if {$bank in $north_history_slots} {
    set box [list $lx [expr {$spine_uy - $bank_band_height}] $ux $spine_uy]
  } else {
    set box [list $lx $spine_ly $ux [expr {$spine_ly + $bank_band_height}]]
  }
  add_region bank$bank $box
  join_by_name bank$bank [list "u_hist\\\[$bank\\\].*"]

  # drivers whose every load is on this bank
  set sram $history_sram($bank)
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || ![is_signal $net]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set own 1
    foreach sink [net_sinks $net] {
      set load [$sink getInst]
      if {$load ne $sram && [$load getGroup] ne $region_group(bank$bank)} {
        set own 0
      }
    }
    if {$own} {
      join_region bank$bank [$driver getInst]
    }
  }

  # zero fill after the read registers
  foreach inst $region_members(bank$bank) {
    if {![string match "*data_q*" [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || ![is_signal [$iterm getNet]]} {
        continue
      }
      foreach sink [net_sinks [$iterm getNet]] {
        set load [$sink getInst]
        set local 1
        foreach input [$load getITerms] {
          if {![$input isInputSignal] || ![is_signal [$input getNet]]} {
            continue
          }
          set source [net_driver [$input getNet]]
          if {$source eq "NULL" || [[$source getInst] getGroup] ne $region_group(bank$bank)} {
            set local 0
          }
        }
        if {$local} {
          join_region bank$bank $load
        }
      }
    }
  }
}

# units by data flow
set spine_inner_ly [expr {$spine_ly + $bank_band_height + $region_gap}]
set spine_inner_uy [expr {$spine_uy - $bank_band_height - $region_gap}]
add_region datapath [list [expr {$pair_lx + $region_gap}] $spine_inner_ly \
  [expr {$pair_ux - $region_gap}] $spine_inner_uy]
join_by_name datapath {u_operand.* u_lane* gen_lane* u_mac* u_gate_seq.* u_coef_store.*}

# Only the port registers stand in the pockets beyond the pair gaps. The slot table and
# the lanes' sums stay on the spine, since some 400 nets would otherwise cross each 50 um gap,
# and the rest of each pocket is blocked: its only way out is the gap, and placed cells there
# overflowed the routes around the coefficient banks.
set north_pocket_ly [expr {$north_coef_uy + $macro_halo}]
set south_pocket_uy [expr {$south_coef_ly - $macro_halo}]
foreach {ly uy} [list $north_pocket_ly $core_uy $core_ly $south_pocket_uy] {
  create_blockage -region [list [expr {$pair_lx - $group_gap}] $ly [expr {$centre_x - $port_window_half_width}] $uy]
  create_blockage -region [list [expr {$centre_x + $port_window_half_width}] $ly [expr {$pair_ux + $group_gap}] $uy]
}

add_region sample_port [list [expr {$centre_x - $port_window_half_width}] $north_pocket_ly \
  [expr {$centre_x + $port_window_half_width}] $core_uy]
join_by_name sample_port {u_writer.smp_*}

add_region writer [list [expr {$centre_x - $pocket_half_width}] [expr {$spine_inner_uy - $gap_mouth_depth}] \
  [expr {$centre_x + $pocket_half_width}] $spine_inner_uy]
join_by_name writer {u_writer.*}

add_region result_port [list [expr {$centre_x - $port_window_half_width}] $core_ly \
  [expr {$centre_x + $port_window_half_width}] $south_pocket_uy]
join_by_name result_port {u_result.*}

add_region magnitude [list [expr {$centre_x - $pocket_half_width}] $spine_inner_ly \
  [expr {$centre_x + $pocket_half_width}] [expr {$spine_inner_ly + $gap_mouth_depth}]]
join_by_name magnitude {u_magnitude.*}

add_region control [list $core_lx $spine_inner_ly [expr {$core_lx + $control_width}] $spine_inner_uy]
join_by_name control {u_regs.* u_ahb.* u_bridge.* u_core_reset.* u_fabric_reset.*}

add_region solver [list [expr {$core_lx + $control_width + $region_gap}] $spine_inner_ly \
  [expr {$pair_lx - $region_gap}] $spine_inner_uy]
join_by_name solver {u_solver.*}

# The netlist is flat, so only registers keep their unit's name. Each gate joins the unit
# of the nearest register that it feeds, found backward level by level from every register
# at once, since a region keeps all other cells out.
set frontier {}
set units {datapath sample_port writer result_port magnitude control solver}
foreach name $units {
  lappend frontier {*}$region_members($name)
}
set cone_cells 0
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set name [[$inst getGroup] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      set net [$iterm getNet]
      if {![is_signal $net]} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      if {[$source getGroup] eq "NULL" && ![[$source getMaster] isBlock] && ![[$source getMaster] isSequential]} {
        join_region $name $source
        lappend next $source
        incr cone_cells
      }
    }
  }
  set frontier $next
}

# bank-shared nets along each row: one buffer a bank, from the centre outward,
# so that no driver sees the row's whole wire
set chains [list \
  [lreverse [lrange $north_history_slots 0 2]] [lrange $north_history_slots 3 5] \
  [lreverse [lrange $south_history_slots 0 2]] [lrange $south_history_slots 3 5]]
array unset bank_of_group
foreach bank $history_banks {
  set bank_of_group($region_group(bank$bank)) $bank
}
set chained_nets 0
set chain_buffers 0
foreach net [$block getNets] {
  if {![is_signal $net] || [net_driver $net] eq "NULL"} {
    continue
  }
  set sinks [net_sinks $net]
  array unset bank_sinks
  set banked 0
  foreach sink $sinks {
    set load [$sink getInst]
    set group [$load getGroup]
    set bank ""
    if {[[$load getMaster] isBlock] && [regexp {u_hist\[([0-9]+)\]} [plain_name $load] -> index]} {
      set bank $index
    } elseif {$group ne "NULL" && [info exists bank_of_group($group)]} {
      set bank $bank_of_group($group)
    }
    if {$bank ne ""} {
      lappend bank_sinks($bank) [$load getName]/[[$sink getMTerm] getName]
      incr banked
    }
  }
  if {[array size bank_sinks] < 3 || 2 * $banked < [llength $sinks]} {
    continue
  }
  incr chained_nets
  foreach chain $chains {
    set banks [lmap bank $chain {expr {[info exists bank_sinks($bank)] ? $bank : [continue]}}]
    set stage_net [sta::find_net [$net getName]]
    for {set stage 0} {$stage < [llength $banks]} {incr stage} {
      set loads {}
      foreach bank [lrange $banks $stage end] {
        foreach pin $bank_sinks($bank) {
          lappend loads [sta::find_pin $pin]
        }
      }
      set bank [lindex $banks $stage]
      lassign $region_box(bank$bank) lx ly ux uy
      set buffer [insert_buffer -buffer_cell $row_buffer -net $stage_net -load_pins $loads \
        -location [list [expr {($lx + $ux) / 2.0}] [expr {($ly + $uy) / 2.0}]] \
        -buffer_name row_${bank}_ -net_name row_${bank}_]
      set buffer_inst [sta::sta_to_db_inst $buffer]
      join_region bank$bank $buffer_inst
      incr chain_buffers
      set stage_net [sta::find_net [[[$buffer_inst findITerm $row_buffer_output] getNet] getName]]
    }
  }
}

# Seeds for the global placement. The placer's own regions diverge with this many of them
# (GPL-0307), so the units start inside their areas instead, and the bank cells stand fixed
# at their pins while the rest is placed. Each bank cell starts at the mean of the bank pins
# and bank cells that it connects to.
expr {srand(1)}
foreach name $units {
  lassign $region_box($name) lx ly ux uy
  foreach inst $region_members($name) {
    $inst setLocation [um [expr {$lx + rand() * ($ux - $lx)}]] [um [expr {$ly + rand() * ($uy - $ly)}]]
    $inst setPlacementStatus PLACED
  }
}
foreach bank $history_banks {
  lassign $region_box(bank$bank) lx ly ux uy
  set sram $history_sram($bank)
  set group $region_group(bank$bank)
  set members $region_members(bank$bank)
  foreach pass {pins cells} {
    foreach inst $members {
      if {$pass eq "cells" && [info exists seed_x($inst)]} {
        continue
      }
      set sum 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![is_signal $net]} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $sram} {
            set box [$other getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            incr count
          } elseif {$pass eq "cells" && $peer ne $inst && [info exists seed_x($peer)]} {
            set sum [expr {$sum + $seed_x($peer)}]
            incr count
          }
        }
      }
      if {$count > 0} {
        set seed_x($inst) [expr {$sum / $count}]
      }
    }
  }
  foreach inst $members {
    set x [expr {[info exists seed_x($inst)] ? $seed_x($inst) : ($lx + $ux) / 2.0}]
    set x [expr {min(max($x, $lx), $ux - double([[$inst getMaster] getWidth]) / $dbu)}]
    set rows [expr {int(round(($uy - $ly) / $row_height))}]
    $inst setLocation [um $x] [um [expr {$ly + int(rand() * $rows) * $row_height}]]
    $inst setPlacementStatus FIRM
  }
}

# report
set report [open $out_dir/reports/regions.txt w]
puts $report "bank-shared nets buffered along the rows: $chained_nets, with $chain_buffers buffers"
puts $report "gates joined to their units by cone: $cone_cells"
foreach name [lsort [array names region_box]] {
  set area 0.0
  foreach inst $region_members($name) {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lassign $region_box($name) lx ly ux uy
  puts $report [format "%-10s %8.2f %8.2f %8.2f %8.2f  %5d cells %9.0f um2  %4.1f %%" $name $lx $ly $ux $uy \
    [llength $region_members($name)] $area [expr {100.0 * $area / (($ux - $lx) * ($uy - $ly))}]]
}
close $report
