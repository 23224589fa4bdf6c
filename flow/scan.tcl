source flow/settings.tcl
set design_input $build_dir/place/mtd.odb
source flow/load.tcl
set out_dir $build_dir/scan
file mkdir $out_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source flow/clock_source.tcl

# serpentine order: bands across y, alternately west to east and east to west
proc serpentine {flops band_height} {
  global dbu
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * $dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# scan flops by clock domain
set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  switch -- [clock_source $inst] {
    clk_fabric { lappend fabric_flops $inst }
    clk_core { lappend core_flops $inst }
    default { utl::error FLW 40 "[$inst getName] is clocked by neither clk_core nor clk_fabric" }
  }
}
utl::info FLW 41 "[llength $fabric_flops] clk_fabric and [llength $core_flops] clk_core scan flip-flops"

# chain 0 on clk_fabric, chains 1 to 7 on clk_core in vertical slices of equal count
set chains [list [serpentine $fabric_flops $scan_band_height]]
set core_slices [expr {$scan_chains - 1}]
set by_x {}
foreach inst $core_flops {
  lappend by_x [list [lindex [$inst getLocation] 0] $inst]
}
set by_x [lsort -integer -index 0 $by_x]
set total [llength $by_x]
for {set slice 0} {$slice < $core_slices} {incr slice} {
  set first [expr {$slice * $total / $core_slices}]
  set last [expr {($slice + 1) * $total / $core_slices - 1}]
  set members {}
  foreach item [lrange $by_x $first $last] {
    lappend members [lindex $item 1]
  }
  lappend chains [serpentine $members $scan_band_height]
}

# no chain ends on a synchronizer's first stage, which the crossing check would then see captured
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  for {set tries 0} {$tries < [llength $flops]} {incr tries} {
    if {![string match $scan_sync_first_stage [[lindex $flops end] getName]]} {
      break
    }
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }
  if {[string match $scan_sync_first_stage [[lindex $flops end] getName]]} {
    utl::error FLW 42 "chain $chain can only end on a synchronizer's first stage"
  }
  lset chains $chain $flops
}

# shift enable from the port's input buffer
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm X] getNet]
    break
  }
}

# scan outputs leave their tie cells
set out_buffer_master [$db findMaster $scan_out_buffer]
proc free_output {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

# stitching
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      $q connect $previous
    }
  }

  # the last flop drives its port through a buffer beside it
  set out_net [free_output "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block $out_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  lassign [[lindex $flops end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend lengths [llength $flops]
}
utl::info FLW 43 "chains of [join $lengths {, }] flip-flops"

# enable fanout and long scan wires, then legal rows
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# the enable tree reaches the SRAMs' enables late
repair_timing -setup -setup_margin $setup_margin -repair_tns $tns_end_percent
detailed_placement
optimize_mirroring
estimate_parasitics -placement

set violations [check_placement -verbose -report_file_name $out_dir/reports/placement.txt]
if {$violations > 0} {
  utl::error FLW 44 "$violations placement violations"
}

set report [open $out_dir/reports/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  puts $report [format "chain %d  %4d flip-flops  first %s  last %s" $chain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

report_checks -path_delay max -scenes slow -digits 3 > $out_dir/reports/timing_slow.txt
set report [open $out_dir/reports/timing.txt w]
puts $report [format "slow worst slack %.3f ns, tns %.3f ns" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
puts $report [format "fast worst hold slack %.3f ns (before the clock tree)" \
  [sta::worst_slack -min -scene fast]]
close $report

write_db $out_dir/mtd.odb
