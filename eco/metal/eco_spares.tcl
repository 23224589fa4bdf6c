# metal-only change on the base's spare cells
# Cells of the change are first built as in a placement ECO and then moved onto free spares
# of the base: each cell is cut into spare kinds, given the nearest free spare of its kind,
# and its connections are handed to that spare, which leaves its tie net. No cell is added,
# moved, sized or removed.

# a spare's kind is its master without the library prefix
proc spare_kind {inst} {
  return [string range [[$inst getMaster] getName] [string length sg13g2_] end]
}

proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [output_iterm $net]
  return [expr {$driver ne "" && [[[$driver getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

# a net that feeds only scan inputs or scan ports, through the hold buffers of the shift path
proc scan_only {net} {
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      continue
    }
    set output ""
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set inputs 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    if {$inputs != 1 || $output eq "" || $output eq "NULL" || ![scan_only $output]} {
      return 0
    }
  }
  return 1
}

# A spare is free while every input is on a tie net and its output drives nothing but, for a
# flip-flop, the next scan input, through hold buffers where the shift path has them.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK SCD SCE RESET_B}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {![tie_net $net]} {
        return 0
      }
    } elseif {[spare_kind $inst] eq "sdfrbpq_1"} {
      if {![scan_only $net]} {
        return 0
      }
    } elseif {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      return 0
    }
  }
  return 1
}

proc index_spares {} {
  global block spare_pool
  array unset spare_pool
  set count 0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [spare_kind $inst] eq "tielo"} {
      continue
    }
    if {[spare_kind $inst] eq "antennanp" || [spare_free $inst]} {
      lappend spare_pool([spare_kind $inst]) $inst
      incr count
    }
  }
  return $count
}

proc take_spare {kind place {filter ""}} {
  global spare_pool
  lassign $place x y
  set best ""
  set index 0
  foreach inst [expr {[info exists spare_pool($kind)] ? $spare_pool($kind) : {}}] {
    if {$filter ne "" && ![{*}$filter $inst]} {
      incr index
      continue
    }
    lassign [inst_center $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
      set best_index $index
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 90 "no free spare $kind left"
  }
  set spare_pool($kind) [lreplace $spare_pool($kind) $best_index $best_index]
  return [list $best $best_distance]
}

# spare inputs leave their tie net, and take the change's net
proc spare_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  connect $iterm $net
}

# Cells of the changed netlist in spare kinds: each step is a kind, its inputs from the
# cell's pins or inner nets, and its output pin with the pin or inner net that it drives.
set spare_map {
  inv {{inv_2 {A A} Y Y}}
  buf {{buf_4 {A A} X X}}
  dlygate4sd1 {{dlygate4sd3_1 {A A} X X}}
  dlygate4sd3 {{dlygate4sd3_1 {A A} X X}}
  nand2 {{nand2_1 {A A B B} Y Y}}
  nor2 {{nor2_1 {A A B B} Y Y}}
  nand2b {{nand2b_1 {A_N A_N B B} Y Y}}
  nor2b {{nor2b_1 {A A B_N B_N} Y Y}}
  a21oi {{a21oi_1 {A1 A1 A2 A2 B1 B1} Y Y}}
  o21ai {{o21ai_1 {A1 A1 A2 A2 B1 B1} Y Y}}
  mux2 {{mux2_1 {A0 A0 A1 A1 S S} X X}}
  xor2 {{xor2_1 {A A B B} X X}}
  xnor2 {{xor2_1 {A A B B} X t0} {inv_2 {A t0} Y Y}}
  and2 {{nand2_1 {A A B B} Y t0} {inv_2 {A t0} Y X}}
  or2 {{nor2_1 {A A B B} Y t0} {inv_2 {A t0} Y X}}
  a21o {{a21oi_1 {A1 A1 A2 A2 B1 B1} Y t0} {inv_2 {A t0} Y X}}
  and3 {{nand2_1 {A A B B} Y t0} {nor2b_1 {A t0 B_N C} Y X}}
  nand3 {{nand2_1 {A A B B} Y t0} {nand2b_1 {A_N t0 B C} Y Y}}
  or3 {{nor2_1 {A A B B} Y t0} {nand2b_1 {A_N C B t0} Y X}}
  nor3 {{nor2_1 {A A B B} Y t0} {nor2b_1 {A C B_N t0} Y Y}}
  a22oi {{nand2_1 {A B1 B B2} Y t0} {inv_2 {A t0} Y t1} {a21oi_1 {A1 A1 A2 A2 B1 t1} Y Y}}
}

proc map_kind {inst} {
  global spare_map
  set name [string range [[$inst getMaster] getName] [string length sg13g2_] end]
  regsub {_[0-9]+$} $name "" base
  if {![dict exists $spare_map $base]} {
    utl::error FLW 91 "[$inst getName]: no spare kinds for [[$inst getMaster] getName]"
  }
  return [dict get $spare_map $base]
}

# A logic cell of the change is replaced by spares: it is cut into spare kinds, each step
# takes the nearest free spare of its kind, and the cell is destroyed once its pins are handed
# over. Returns the spares used.
proc map_to_spares {inst} {
  global targets spare_report dbu
  set place $targets($inst)
  set steps [map_kind $inst]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  foreach step $steps {
    lassign $step kind inputs output_pin output
    if {![dict exists $nets $output]} {
      dict set nets $output [new_net ""]
    }
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict unset ::created_insts $inst
  odb::dbInst_destroy $inst
  set used {}
  foreach step $steps {
    lassign $step kind inputs output_pin output
    lassign [take_spare $kind $place] spare distance
    foreach {pin source} $inputs {
      spare_connect [$spare findITerm $pin] [dict get $nets $source]
    }
    spare_connect [$spare findITerm $output_pin] [dict get $nets $output]
    lappend spare_report [format "%-28s %-18s %-36s %6.1f" $name $master [$spare getName] [expr {$distance / double($dbu)}]]
    lappend used $spare
  }
  return $used
}

# the leaf's clock gate, or the clock port of a free tree, found back through buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : ""}]
    }
    set cell [$driver getInst]
    if {[$cell findITerm GATE] ne "NULL"} {
      return [plain [$cell getName]]
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# A new register of the change takes a spare flip-flop on a leaf of its own clock gate (or of
# the free tree): the created register's data net moves to the spare's D, and its loads to the
# spare's output net, which keeps its scan load.
proc map_flop_to_spare {name} {
  global block eco_pins eco_input eco_driver targets spare_report dbu
  set inst [$block findInst [escaped $name]]
  set clock_net [dict get $eco_pins($name) CLK]
  if {[info exists eco_input($clock_net)]} {
    set root $clock_net
  } else {
    set root [plain [lindex $eco_driver($clock_net) 0]]
  }
  set ::wanted_root $root
  lassign [take_spare sdfrbpq_1 $targets($inst) {apply {{spare} {string match "$::wanted_root*" [clock_root $spare]}}}] \
    spare distance
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  set master [[$inst getMaster] getName]
  dict unset ::created_insts $inst
  odb::dbInst_destroy $inst
  spare_connect [$spare findITerm D] $data
  set spare_output [[$spare findITerm Q] getNet]
  if {$spare_output eq "NULL"} {
    set spare_output [new_net ""]
    connect [$spare findITerm Q] $spare_output
  }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      $iterm disconnect
      connect $iterm $spare_output
    }
    foreach bterm [$output getBTerms] {
      $bterm disconnect
      $bterm connect $spare_output
      touch $spare_output
    }
    odb::dbNet_destroy $output
  }
  touch $spare_output
  set ::spare_of_register($name) $spare
  set ::register_of_spare([plain [$spare getName]]) $name
  lappend spare_report [format "%-28s %-18s %-36s %6.1f" $name $master [$spare getName] [expr {$distance / double($dbu)}]]
  return $spare
}

# Nets of the change over the fanout limit get a tree of spare buffers: the loads, ordered along
# the axis, go in groups of fanout_limit - 1 to a buffer at the nearest free place to their centre.
proc spare_fanout {net limit} {
  global spare_report dbu
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $limit} {
    return {}
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {int(ceil([llength $loads] / double($limit - 1)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set used {}
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lassign [take_spare buf_4 $centre] buffer distance
    set branch [new_net ""]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      connect $iterm $branch
    }
    touch $net
    spare_connect [$buffer findITerm A] $net
    spare_connect [$buffer findITerm X] $branch
    lappend spare_report [format "%-28s %-18s %-36s %6.1f" "fanout of [$net getName]" sg13g2_buf_4 [$buffer getName] \
      [expr {$distance / double($dbu)}]]
    lappend used $buffer
  }
  foreach buffer $used {
    lappend used {*}[spare_fanout [[$buffer findITerm X] getNet] $limit]
  }
  if {[llength $used] > 0} {
    lappend used {*}[spare_fanout $net $limit]
  }
  return $used
}

# a spare buffer or delay cell between a pin and its net, on a branch net of its own
proc spare_in_front {spare iterm label distance} {
  global spare_report dbu
  set net [$iterm getNet]
  set branch [new_net ""]
  touch $net
  $iterm disconnect
  connect $iterm $branch
  spare_connect [$spare findITerm A] $net
  spare_connect [$spare findITerm X] $branch
  lappend spare_report [format "%-28s %-18s %-36s %6.1f" $label [[$spare getMaster] getName] [$spare getName] \
    [expr {$distance / double($dbu)}]]
}

# hold at named pins with spare delay cells, one in front of each pin under the margin
proc spare_hold {pins margin} {
  global block spare_report dbu
  set used {}
  foreach pin $pins {
    set slack [pin_hold_slack $pin]
    if {$slack >= $margin} {
      continue
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [take_spare dlygate4sd3_1 [inst_center $inst]] delay distance
    spare_in_front $delay $iterm "hold at $pin" $distance
    note [format "%s: hold slack %.3f ns, spare %s placed in front" $pin $slack [$delay getName]]
    lappend used $delay
  }
  return $used
}

# antennas: the nearest free spare diodes join each net that breaks the rule, one for each load
proc spare_antennas {nets} {
  global block spare_report dbu
  set used 0
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [spare_kind [$iterm getInst]] eq "antennanp"} {
        continue
      }
      lassign [take_spare antennanp [inst_center [$iterm getInst]]] diode distance
      connect [$diode findITerm A] $net
      lappend spare_report [format "%-28s %-18s %-36s %6.1f" "antenna of $name" sg13g2_antennanp [$diode getName] \
        [expr {$distance / double($dbu)}]]
      incr used
    }
  }
  return $used
}

# a later round of the change: its nets are routed again, on Metal1 to Metal4, around the
# base's fixed wires; global_route -start_incremental must come before the edits
proc route_change {names drc_report} {
  global block out_dir route_end_iteration
  set routed 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr routed
  }
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_change.rpt
  detailed_route -output_drc $out_dir/reports/$drc_report \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
  return $routed
}

# Antennas of the changed nets, with spare diodes and a second route. Every other net keeps its
# fixed wires, so only the change's nets are checked here; the whole block is checked at the end.
proc repair_spare_antennas {names stage} {
  global antenna_route_rounds
  for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
    set nets [antenna_nets $names]
    note "$stage, antenna round $round: changed nets that break the rule: [llength $nets] ([join $nets {, }])"
    if {[llength $nets] == 0} {
      return
    }
    global_route -start_incremental
    note "$stage, antenna round $round: [spare_antennas $nets] spare diodes joined"
    route_change $nets drc_antennas.rpt
  }
  set left [antenna_nets $names]
  note "$stage: changed nets still breaking the antenna rule: [llength $left] ([join $left {, }])"
}

# Taps: a base net read by a cell of the change more than limit from the net's nearest base pin
# is read through a spare buffer beside that pin, where a free one stands within limit of it.
# Nets that spares of the change drive are the change's own and are left alone.
proc spare_taps {insts limit} {
  global base_insts base_nets targets kept_routes spare_pool spare_report dbu
  set taps 0
  foreach inst $insts {
    lassign $targets($inst) x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" \
            || ![dict exists $base_nets [$net getName]] || [dict exists $kept_routes $iterm]} {
        continue
      }
      set driver [output_iterm $net]
      if {$driver ne "" && [string match spare_* [[$driver getInst] getName]]} {
        continue
      }
      set best ""
      foreach other [$net getITerms] {
        if {![dict exists $base_insts [[$other getInst] getName]]} {
          continue
        }
        lassign [inst_center [$other getInst]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $other_x $other_y]
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance <= $limit} {
        continue
      }
      set near 0
      foreach spare [expr {[info exists spare_pool(buf_4)] ? $spare_pool(buf_4) : {}}] {
        lassign [inst_center $spare] spare_x spare_y
        if {abs($spare_x - [lindex $best 0]) + abs($spare_y - [lindex $best 1]) <= $limit} {
          set near 1
          break
        }
      }
      if {!$near} {
        note [format "%s/%s: no free spare buffer within %.0f um of %s, read without a tap" [$inst getName] \
          [[$iterm getMTerm] getName] [expr {$limit / double($dbu)}] [$net getName]]
        continue
      }
      lassign [take_spare buf_4 $best] buffer distance
      spare_in_front $buffer $iterm "tap of [$net getName]" $distance
      incr taps
    }
  }
  return $taps
}
