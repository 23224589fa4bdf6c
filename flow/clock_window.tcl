# Clock window, sourced by flow/timing_eco.tcl in its second round, after the clock delays for
# setup and before the repairs.
#
# The release 1.1 targets (Specification, Clock tree) put every clk_core pin within 0.5 ns
# of the others at the slow corner (sign-off's clock spread) and every port register
# within 0.3 ns of the registers' mean. On route-8 the writer's sample registers hung on
# leaves 360 um from their parent, whose input transition of 157 ps put them 0.323 ns after
# the mean, and the read registers of bank 6 were clocked 0.539 ns before the latest lane
# register. Here:
# - a port register that is too late gets its leaf buffer and the leaf's parent one size
#   up, each kept only where the register's clock comes earlier and the setup slack of what
#   the buffer's registers capture and the hold slack of what they launch stay as they were
#   or above the margins;
# - a net whose clock pins are too early gets its driver one size down at a time, kept on
#   the same terms (hold where they capture, setup where they launch) and while its pins'
#   transition stays under the bound of the clock leaves; then whole delay buffers ahead of
#   the driver (ahead of each pin where the driver is a clock gate or a trunk cell) where
#   half a buffer's delay or more is still missing.
# The margins under the two targets allow for the reroute of the changed nets.
set window_spread [expr {0.5 - 0.04}]
set window_port [expr {0.3 - 0.03}]
set window_setup_margin 0.05
set window_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set window_report [open $out_dir/reports/clock_window.txt w]

# A larger cell must fit where it stands: on window-1 a buf_16 pushed six lane 0 cells aside,
# and the reroute of their fanout net coupled onto the worst path (48 ps of setup).
proc window_fits {inst} {
  global block
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 0
    }
  }
  return 1
}

proc window_resize {inst step} {
  global window_sizes
  set at [lsearch -exact $window_sizes [[$inst getMaster] getName]]
  set to [expr {$at + $step}]
  if {$at < 0 || $to < 0 || $to >= [llength $window_sizes]} {
    return ""
  }
  return [lindex $window_sizes $to]
}

# slow-corner latency of each clk_core clock pin, by database pin: registers alone, or
# registers and SRAMs
proc window_arrivals {registers_only} {
  set all [::clock_arrival::latencies [expr {$registers_only ? [::clock_arrival::macros] : {}}]]
  if {![dict exists $all clk_core]} {
    utl::error FLW 81 "clock window: no clk_core clock pin found"
  }
  set found [dict create]
  dict for {pin corners} [dict get $all clk_core] {
    dict set found [sta::sta_to_db_pin $pin] [dict get $corners slow]
  }
  return $found
}

# slow-corner latency of one clock pin, in ns
proc window_time {iterm} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin [ct_iterm_name $iterm]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times clk_core slow]} {
    utl::error FLW 82 "clock window: no slow clk_core latency at [ct_iterm_name $iterm]"
  }
  return [expr {[dict get $times clk_core slow] * 1e9}]
}

# the sequential cells and SRAMs that a clock net reaches through buffers and gates
proc window_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
      lappend found $inst
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend found {*}[window_sinks [$out getNet]]
      }
    }
  }
  return $found
}

# the setup and hold slack of what the cells capture, and of what they launch
proc window_guard {insts} {
  set capture_setup 1e9
  set capture_hold 1e9
  set launch_setup 1e9
  set launch_hold 1e9
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set launch_setup [expr {min($launch_setup, [pin_slack $iterm slack_max])}]
        set launch_hold [expr {min($launch_hold, [pin_slack $iterm slack_min])}]
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK A_CLK B_CLK}} {
        set capture_setup [expr {min($capture_setup, [pin_slack $iterm slack_max])}]
        set capture_hold [expr {min($capture_hold, [pin_slack $iterm slack_min])}]
      }
    }
  }
  return [list $capture_setup $capture_hold $launch_setup $launch_hold]
}

# the largest transition at the clock pins of a net, slow corner
proc window_slew {pins} {
  set worst 0.0
  foreach iterm $pins {
    set worst [expr {max($worst, [get_property [sta::find_pin [ct_iterm_name $iterm]] slew_max])}]
  }
  return $worst
}

# the registers that an input port reaches or that reach an output port directly, scan
# ports included, as sign-off counts them in mode func, where scan_en and test_mode are
# held at 0 (this stage's constraints leave them free)
set window_ports [dict create]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set inputs [lmap port [all_inputs] {get_full_name $port}]
set inputs [lsearch -all -inline -not -regexp $inputs {^(clk_core|clk_fabric)$}]
foreach inst [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] {
  dict set window_ports [sta::sta_to_db_inst $inst] 1
}
foreach inst [get_fanin -to [all_outputs] -startpoints_only -only_cells] {
  dict set window_ports [sta::sta_to_db_inst $inst] 1
}
unset_case_analysis [get_ports {scan_en test_mode}]
puts $window_report "port registers: [dict size $window_ports]"

# late port registers: the leaf and its parent one size up, two passes
set window_tried [dict create]
# A smaller driver may not raise the block's worst clock-pin slew: on the first base with spares,
# 257 drivers sized down took the typical corner's worst from 114 to 133 ps.
set window_slew_bound [expr {min($clock_slew_slow, [window_slew [dict keys [window_arrivals 0]]])}]
puts $window_report [format "worst clock-pin slew before the window: %.3f ns at the slow corner" $window_slew_bound]

set window_resized 0
for {set pass 0} {$pass < 2} {incr pass} {
  set arrivals [window_arrivals 1]
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict for {iterm time} $arrivals {
    if {![dict exists $window_ports [$iterm getInst]] || $time - $mean <= $window_port * 1e-9} {
      continue
    }
    puts $window_report [format "pass %d: port register %s at %.3f ns, %.3f ns after the mean" $pass \
      [[$iterm getInst] getName] [expr {$time * 1e9}] [expr {($time - $mean) * 1e9}]]
    set net [$iterm getNet]
    for {set level 0} {$level < 2} {incr level} {
      set driver [ct_driver $net]
      if {$driver eq "NULL" || [$driver isDoNotTouch] || [dict exists $window_tried $driver]} {
        break
      }
      set master [[$driver getMaster] getName]
      set bigger [window_resize $driver 1]
      if {$bigger eq ""} {
        break
      }
      dict set window_tried $driver 1
      set sinks [window_sinks [[$driver findITerm X] getNet]]
      # an earlier clock: less setup slack where they capture, less hold where they launch
      lassign [window_guard $sinks] setup_before - - hold_before
      set time_before [window_time $iterm]
      replace_cell [get_cells [$driver getName]] $bigger
      lassign [window_guard $sinks] setup_after - - hold_after
      set time_after [window_time $iterm]
      if {![window_fits $driver]} {
        replace_cell [get_cells [$driver getName]] $master
        set verdict "kept as $master, no room for $bigger"
      } elseif {$time_after > $time_before - 0.002 || $setup_after < min($setup_before, $window_setup_margin) ||
          $hold_after < min($hold_before, $eco_hold_margin)} {
        replace_cell [get_cells [$driver getName]] $master
        set verdict "kept as $master"
      } else {
        incr window_resized
        set verdict "$master to $bigger"
      }
      puts $window_report [format "  %s (%d sinks): clock %.3f to %.3f ns, setup %.3f to %.3f ns, hold %.3f to %.3f ns: %s" \
        [$driver getName] [llength $sinks] $time_before $time_after $setup_before $setup_after $hold_before $hold_after $verdict]
      set net [[$driver findITerm A] getNet]
    }
  }
}

# early nets: the driver smaller, then whole delay buffers ahead of it
set arrivals [window_arrivals 0]
set times [dict values $arrivals]
set latest [expr {[tcl::mathfunc::max {*}$times] * 1e9}]
set floor [expr {$latest - $window_spread}]
puts $window_report [format "window: latest pin %.3f ns, earliest allowed %.3f ns" $latest $floor]
set early_nets [dict create]
dict for {iterm time} $arrivals {
  if {$time * 1e9 < $floor} {
    dict set early_nets [$iterm getNet] 1
  }
}
set window_delayed 0
set window_smaller 0
foreach net [dict keys $early_nets] {
  set driver [ct_driver $net]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[dict exists $arrivals $iterm]} {
      lappend pins $iterm
    }
  }
  set movable [expr {$driver ne "NULL" && ![$driver isDoNotTouch] && [window_resize $driver 0] ne ""}]
  if {$movable} {
    set groups [list [list [[$driver findITerm A] getNet] [list [$driver findITerm A]] $pins]]
  } else {
    set groups [lmap iterm $pins {list $net [list $iterm] [list $iterm]}]
  }
  foreach group $groups {
    lassign $group at loads group_pins
    set insts [lmap iterm $group_pins {$iterm getInst}]
    set group_times [lmap iterm $group_pins {window_time $iterm}]
    set first [tcl::mathfunc::min {*}$group_times]
    set last [tcl::mathfunc::max {*}$group_times]
    if {$first >= $floor} {
      continue
    }
    set text [format "%s (%d pins, %.3f to %.3f ns)" [ct_iterm_name [lindex $loads 0]] [llength $group_pins] $first $last]
    # a later clock: less hold slack where they capture, less setup where they launch
    lassign [window_guard $insts] - hold_before setup_before -
    while {$movable && $first < $floor} {
      set master [[$driver getMaster] getName]
      set smaller [window_resize $driver -1]
      if {$smaller eq ""} {
        break
      }
      replace_cell [get_cells [$driver getName]] $smaller
      lassign [window_guard $insts] - hold setup -
      set group_times [lmap iterm $group_pins {window_time $iterm}]
      if {[tcl::mathfunc::min {*}$group_times] <= $first || [tcl::mathfunc::max {*}$group_times] > $latest - 0.01 ||
          $hold < min($hold_before, $eco_hold_margin) || $setup < min($setup_before, $window_setup_margin) ||
          [window_slew $group_pins] > $window_slew_bound} {
        replace_cell [get_cells [$driver getName]] $master
        break
      }
      incr window_smaller
      append text ", $master to $smaller"
      set first [tcl::mathfunc::min {*}$group_times]
      set last [tcl::mathfunc::max {*}$group_times]
    }
    # whole buffers as long as the latest pin stays under the block's latest; the buffers
    # are taken out again where the hold or setup slack falls under its margin (the
    # buffer's delay at the corner that binds is not known ahead)
    lassign [window_guard $insts] - hold setup -
    set count [expr {min(int(ceil(($floor - $first) / $skew_step(slow))), \
      int(floor(($latest - 0.01 - $last) / $skew_step(slow))))}]
    if {$count > 0 && $first < $floor} {
      set first_added $ct_balance_added
      ct_insert $at $loads $count
      lassign [window_guard $insts] - hold_after setup_after -
      if {$hold_after < min($hold, $eco_hold_margin) || $setup_after < min($setup, $window_setup_margin)} {
        set names {}
        for {set i [expr {$first_added + 1}]} {$i <= $ct_balance_added} {incr i} {
          lappend names clkbal_$i
        }
        remove_buffers {*}$names
        append text [format ", %d delay buffers taken out again (hold %.3f, setup %.3f)" $count $hold_after $setup_after]
      } else {
        incr window_delayed $count
        set hold $hold_after
        set setup $setup_after
        set first [tcl::mathfunc::min {*}[lmap iterm $group_pins {window_time $iterm}]]
        append text ", $count delay buffers"
      }
    }
    puts $window_report [format "%s; hold %.3f, setup %.3f; now from %.3f ns" $text $hold $setup $first]
  }
}
puts $window_report "drivers resized up: $window_resized, down: $window_smaller; delay buffers added: $window_delayed"
close $window_report
