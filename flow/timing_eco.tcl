source flow/settings.tcl
# a second round repairs what the first one's routes left
set design_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "$build_dir/route/mtd.odb"}]
set ::clock_tree_built 1
source flow/load.tcl
source flow/repair.tcl
source flow/reports.tcl
set out_dir [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/timing_eco"}]
file mkdir $out_dir/reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing on the routed base, with the parasitics that sign-off extracted for each corner
source flow/parasitics.tcl
set spef_dir $::env(SPEF_DIR)
set spefs {}
foreach corner $corners {
  dict set spefs $corner [glob $spef_dir/${corner}_*.spef]
}
read_corner_spefs $spefs
set timing_report [open $out_dir/reports/timing.txt w]
puts $timing_report [timing_line "routed"]
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out_dir/reports/hold_fast_before.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $out_dir/reports/hold_slow_before.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 3 > $out_dir/reports/setup_slow_before.txt

# masters and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The trunk's nets lose their non-default rule here, and keep the wide wires that the route
# stage gave them: after the first timing ECO of route-8 the incremental router had
# rerouted a trunk net under the rule and left it open (sign-off's extraction: "no or
# partial parasitics", clk_tree_oo7_r1_net). A net that the router touches again gets
# wires of the default width.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr trunk_nets
  }
}
puts $timing_report "trunk nets without their rule for the ECO: $trunk_nets"

# repair on the extracted parasitics
remove_fillers
source flow/clock_tree.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock [lindex $ct_trunk_layers 0]-[lindex $ct_trunk_layers end]
global_route -start_incremental

# a buffer at each scan input, which reaches the first scan flip-flop of its chain directly
set port_buffer sg13g2_buf_2
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set index [regsub -all {[^0-9]} [$bterm getName] ""]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {double([$box xCenter]) / [$block getDbUnitsPerMicron] + 10.0}]
  set y [expr {double([$box yCenter]) / [$block getDbUnitsPerMicron]}]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}

# clock leaves whose slew at the slow corner is over the limit get a stronger driver
# 0.2 ns at the slow corner keeps the typical corner under its limit of 150 ps
set clock_slew_slow 0.2
set clock_upsize {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
    }
  }
  if {$driver eq "" || $worst <= $clock_slew_slow} {
    continue
  }
  puts [format "clock net %s: %.3f ns at the slow corner, driver %s" [$net getName] $worst [[$driver getMaster] getName]]
  set master [[$driver getMaster] getName]
  if {[dict exists $clock_upsize $master]} {
    replace_cell [get_cells [$driver getName]] [dict get $clock_upsize $master]
    incr upsized
  }
}

# Clock delay ahead of the last setup misses. A register that misses setup at the slow
# corner gets whole delay buffers ahead of its clock pin, as many as close the miss and as
# its own launched paths (setup at the slow corner) can give; the hold repair that follows
# mends the paths that it captures, whose slack the report gives. On the first routed layout of the release
# 1.1 tree (route-8) two lane registers missed by up to 0.248 ns, clocked 0.6 ns earlier
# than the launching register (runs/route-8.rst); their leaf's other registers launch
# paths with no slack to give, so the delay goes to the register alone.
set skew_margin 0.05
set skew_buffer $ct_delay_buffer
set skew_step(slow) [exec python3 scripts/trunk_spacing.py --delay [lindex $corner_libs(slow) 0] $skew_buffer 0.02 $ct_trunk_slew]
set skew_step(fast) [exec python3 scripts/trunk_spacing.py --delay [lindex $corner_libs(fast) 0] $skew_buffer 0.02 $ct_trunk_slew]
set skew_report [open $out_dir/reports/clock_leaves.txt w]
puts $skew_report "delay buffer $skew_buffer at a leaf's load: [format %.3f $skew_step(slow)] ns slow, [format %.3f $skew_step(fast)] ns fast"
# names of the new buffers follow the block's instance count, so that the two rounds differ
set ct_balance_added [llength [$block getInsts]]
proc pin_slack {iterm property} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} {
    return 1e9
  }
  set slack [get_property $pin $property]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}
set skewed 0
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= $skew_margin} {
    continue
  }
  set end [sta::sta_to_db_pin $pin]
  set inst [$end getInst]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  # the register's own launch and capture slack bound the delay that it can take
  set launch_slack 1e9
  set capture_slack 1e9
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      set launch_slack [expr {min($launch_slack, [pin_slack $other slack_max])}]
    } elseif {[[$other getMTerm] getName] in {D SCD}} {
      set capture_slack [expr {min($capture_slack, [pin_slack $other slack_min])}]
    }
  }
  set deficit [expr {$skew_margin - $slack}]
  set count [expr {min(int(ceil($deficit / $skew_step(slow))), \
    int(floor(($launch_slack - $skew_margin) / $skew_step(slow))))}]
  set verdict "left"
  if {$count > 0} {
    ct_insert [$clock_pin getNet] [list $clock_pin] $count
    incr skewed $count
    set verdict "delayed by $count"
  }
  puts $skew_report [format "%-50s %.3f ns short; launch slack %.3f, hold slack %.3f: %s" \
    [$inst getName] $deficit $launch_slack $capture_slack $verdict]
}
puts $skew_report "delay buffers added: $skewed"
close $skew_report

# the clock window on the first round's routes (runs/window-1.rst)
if {[info exists ::env(ECO_INPUT)]} {
  source flow/clock_window.tcl
}

# Drivers of nets whose slew at a pin is over the pin's limit get the next size up. On
# route-8 an inverter of size 2 drove a coefficient bank's write enable 380 um away at
# 0.704 ns against the pin's limit of 0.595 ns at the slow corner.
set data_upsize {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8
  sg13g2_inv_8 sg13g2_inv_16 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
  sg13g2_buf_8 sg13g2_buf_16}
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set slew_text [sta::redirect_string_end]
set slew_upsized 0
set slew_done [dict create]
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    continue
  }
  # an output port is no instance pin: its driver is that of the port's net
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL"} {
    set net [$db_pin getNet]
  } elseif {[$block findBTerm $name] ne "NULL"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    continue
  }
  if {$net eq "NULL"} {
    continue
  }
  set driver [ct_driver $net]
  if {$driver eq "NULL" || [$driver isDoNotTouch] || [dict exists $slew_done [$driver getName]]} {
    continue
  }
  # one size up a round for each driver, however many of its pins are over
  dict set slew_done [$driver getName] 1
  set master [[$driver getMaster] getName]
  if {[dict exists $data_upsize $master]} {
    replace_cell [get_cells [$driver getName]] [dict get $data_upsize $master]
    puts $timing_report "slew at $name: [$driver getName] from $master to [dict get $data_upsize $master]"
    incr slew_upsized
  }
}

# No repair_design here: on the routed database the repair sees no wires on the nets that it
# makes, and on route-3 its fanout buffers came out as buf_1 cells driving 16 loads over
# 0.47 pF (setup -0.722 ns after the round) and, repaired to the Liberty's slew limit, 41 loads
# over 0.58 pF (-1.209 ns). Slew, capacitance and fanout are repaired in the stages before
# routing, and a miss after routing is fixed in the stage that made it.
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
# the routes are extracted as sign-off extracts them, so only a small setup margin is kept
set eco_setup_margin 0.05
# sizes and swaps only, for the same reason
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $tns_end_percent \
  -skip_buffering -skip_gate_cloning
detailed_placement

# new, resized and moved cells lose the wires of their nets
set touched {}
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $timing_report "$changed_cells cells added, resized or moved, [dict size $touched] nets rerouted, $upsized clock drivers upsized, $skewed delay buffers ahead of clock leaves"
if {[info exists ::env(ECO_DRY_RUN)]} {
  close $timing_report
  exit
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt

# the detailed route of the touched nets, antennas as in the route stage, then fill
set route_options [list -output_drc $out_dir/reports/drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_options
set round 0
while {[check_antennas] && $round < $antenna_route_rounds} {
  repair_antennas
  detailed_route {*}$route_options
  incr round
}
filler_placement $fill_cells
global_connect
check_antennas -report_file $out_dir/reports/antennas.txt
set violations [check_placement -verbose -report_file_name $out_dir/reports/placement.txt]
if {$violations > 0} {
  utl::error FLW 70 "$violations placement violations after the timing ECO"
}
write_db $out_dir/mtd.odb

# timing on the repaired routes, extracted as sign-off does
read_corner_spefs [extract_corner_spefs $out_dir]
puts $timing_report [timing_line "after the ECO"]
close $timing_report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} \
  -digits 3 > $out_dir/reports/timing_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out_dir/reports/hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $out_dir/reports/hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/reports/drv.txt
report_sram_read_loads $out_dir/reports/sram_loads.txt
