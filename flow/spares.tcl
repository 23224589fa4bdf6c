# Spare cells for metal-only changes: a generic cluster on a grid over the spine, in both
# pockets and at the west end, and a reserve for the inhibit change at the places of the
# registers and multiplexers that it touches. Sourced by the placement stage after global
# placement, so that the legaliser places them and the chains and trees take the flip-flops.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc spare_master {kind} {
  set master [$::db findMaster sg13g2_$kind]
  if {$master eq "NULL"} {
    utl::error FLW 70 "no cell sg13g2_$kind for the spares"
  }
  return $master
}

proc spare_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 71 "net $name exists already"
  }
  return $net
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_plain {name} {
  foreach inst [$::block getInsts] {
    if {[plain [$inst getName]] eq $name} {
      return $inst
    }
  }
  utl::error FLW 72 "no instance $name for the spare reserve"
}

proc centre_of {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]]
}

# Cells of a group are set in short rows from their anchor, so that they stay within a few
# um of it after legalisation.
set spare_cells {}
set spare_row_width 40.0
proc spare_group {cluster kinds x y clock reset} {
  global block dbu spare_cells spare_row_width spare_inputs
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
  set offset_x 0.0
  set offset_y 0.0
  set tie_loads {}
  set group_cells {}
  set index 0
  foreach kind $kinds {
    set master [spare_master $kind]
    set name spare_${cluster}_${kind}_$index
    incr index
    set inst [odb::dbInst_create $block $master $name]
    set width [expr {[$master getWidth] / double($dbu)}]
    if {$offset_x + $width > $spare_row_width} {
      set offset_x 0.0
      set offset_y [expr {$offset_y + $row_height}]
    }
    $inst setLocation [expr {round(($x + $offset_x) * $dbu)}] [expr {round(($y + $offset_y) * $dbu)}]
    $inst setPlacementStatus PLACED
    set offset_x [expr {$offset_x + $width}]
    lappend spare_cells $inst
    lappend group_cells $inst

    # flip-flops keep their clock and reset; every data input goes to a tie cell
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [$mterm getName]
      if {$pin eq "CLK"} {
        odb::dbITerm_connect [$inst findITerm CLK] $clock
      } elseif {$pin eq "RESET_B"} {
        odb::dbITerm_connect [$inst findITerm RESET_B] $reset
      } elseif {$pin ni {SCD SCE} && $kind ne "antennanp"} {
        lappend tie_loads [$inst findITerm $pin]
      }
    }
  }

  # one tie cell for every eight inputs, the fanout limit
  set tie_master [spare_master tielo]
  for {set first 0} {$first < [llength $tie_loads]} {incr first 8} {
    set tie [odb::dbInst_create $block $tie_master spare_${cluster}_tielo_$index]
    $tie setLocation [expr {round(($x + $offset_x) * $dbu)}] [expr {round(($y + $offset_y) * $dbu)}]
    $tie setPlacementStatus PLACED
    set offset_x [expr {$offset_x + [$tie_master getWidth] / double($dbu)}]
    lappend spare_cells $tie
    lappend group_cells $tie
    set net [spare_net spare_${cluster}_tie_$index]
    incr index
    odb::dbITerm_connect [$tie findITerm L_LO] $net
    foreach iterm [lrange $tie_loads $first [expr {$first + 7}]] {
      odb::dbITerm_connect $iterm $net
    }
    $net setDoNotTouch 1
    incr spare_inputs [llength [lrange $tie_loads $first [expr {$first + 7}]]]
  }

  # no repair may size, move or remove a spare gate; the tree builder stops on a dont_touch sink
  foreach inst $group_cells {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      $inst setDoNotTouch 1
    }
  }
}
set spare_inputs 0

# clocks and resets, taken from registers of each domain
set result_valid [find_plain u_result.res_valid_reg]
set core_clock [[$result_valid findITerm CLK] getNet]
set core_reset [[$result_valid findITerm RESET_B] getNet]
set fabric_clock [[$block findBTerm clk_fabric] getNet]
set fabric_registers {}
foreach iterm [$fabric_clock getITerms] {
  if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm RESET_B] ne "NULL"} {
    lappend fabric_registers [$iterm getInst]
  }
}
# The fabric reset is the net that most bus registers share: the first stage of the reset
# synchronizer reads the port itself, and a spare there would sit in that crossing.
set reset_users {}
foreach register $fabric_registers {
  dict incr reset_users [[[$register findITerm RESET_B] getNet] getName]
}
set fabric_reset [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_users] 0]]

# geometry of the macro rows
set north_macros {}
set south_macros {}
set pair_boxes {}
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] [[$block getCoreArea] xMax] \
  [[$block getCoreArea] yMax]] core_lx core_ly core_ux core_uy
set core_mid_y [expr {($core_ly + $core_uy) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $core_mid_y} {
    lappend north_macros $box
  } else {
    lappend south_macros $box
  }
  if {[[$inst getMaster] getName] eq $coef_master} {
    lappend pair_boxes $box
  }
}
set spine_ly [expr {[tcl::mathfunc::max {*}[lmap box $south_macros {$box yMax}]] / double($dbu) + $macro_halo}]
set spine_uy [expr {[tcl::mathfunc::min {*}[lmap box $north_macros {$box yMin}]] / double($dbu) - $macro_halo}]
set pair_lx [expr {[tcl::mathfunc::min {*}[lmap box $pair_boxes {$box xMin}]] / double($dbu)}]
set pair_ux [expr {[tcl::mathfunc::max {*}[lmap box $pair_boxes {$box xMax}]] / double($dbu)}]
set centre_x [expr {($pair_lx + $pair_ux) / 2.0}]
set north_pocket_ly [expr {[tcl::mathfunc::max {*}[lmap box $pair_boxes {$box yMax}]] / double($dbu) + $macro_halo}]
set south_pocket_uy [expr {[tcl::mathfunc::min {*}[lmap box $pair_boxes {$box yMin}]] / double($dbu) - $macro_halo}]
set core_lx [expr {$core_lx / double($dbu)}]
set core_ly [expr {$core_ly / double($dbu)}]
set core_ux [expr {$core_ux / double($dbu)}]
set core_uy [expr {$core_uy / double($dbu)}]

# Cell area of the global placement in bins, so that each cluster takes the emptiest spot
# near its grid point and the legaliser moves few cells for it.
set bin_size 10.0
array set bin_area {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [centre_of [list $inst]] x y
  set key [expr {int($x / $bin_size)}],[expr {int($y / $bin_size)}]
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu) / $dbu}]
  set bin_area($key) [expr {[info exists bin_area($key)] ? $bin_area($key) + $area : $area}]
}
proc emptiest_place {x y range_x range_y low_y high_y} {
  global bin_area bin_size spare_row_width
  set best ""
  for {set dx [expr {-$range_x}]} {$dx <= $range_x + 1e-6} {set dx [expr {$dx + $range_x / 2.0}]} {
    for {set dy [expr {-$range_y}]} {$dy <= $range_y + 1e-6} {set dy [expr {$dy + $range_y / 2.0}]} {
      set left [expr {$x + $dx}]
      set bottom [expr {$y + $dy}]
      if {$bottom < $low_y || $bottom + 2 * $bin_size > $high_y} {
        continue
      }
      set area 0.0
      for {set i 0} {$i * $bin_size < $spare_row_width} {incr i} {
        for {set j 0} {$j < 2} {incr j} {
          set key [expr {int($left / $bin_size) + $i}],[expr {int($bottom / $bin_size) + $j}]
          if {[info exists bin_area($key)]} {
            set area [expr {$area + $bin_area($key)}]
          }
        }
      }
      set cost [expr {$area + 0.01 * (abs($dx) + abs($dy))}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $left $bottom]
        set best_cost $cost
      }
    }
  }
  return $best
}

set generic {inv_2 inv_2 nand2_1 nand2_1 nor2_1 nor2_1 nand2b_1 nor2b_1 a21oi_1 o21ai_1 mux2_1 xor2_1
  buf_4 dlygate4sd3_1 sdfrbpq_1 antennanp}

# Rows run 15 um inside the bank bands and are staggered by half a column, odd rows with a
# cluster at each end of the core, so that a point
# between two rows is at most (pitch_x / 2 + row gap) / 2 from a cluster by a Manhattan route,
# and a register of a bank band at most its distance to the outer row plus pitch_x / 2. The
# trunk on the centre line stays between the middle rows.
set clusters 0
set first_row [expr {$spine_ly + $bank_band_height + $spare_edge}]
set last_row [expr {$spine_uy - $bank_band_height - $spare_edge - 2 * $bin_size}]
set rows [expr {int(ceil(($last_row - $first_row) / $spare_pitch_y)) + 1}]
set row_pitch [expr {($last_row - $first_row) / ($rows - 1)}]
set columns [expr {int(ceil(($core_ux - $core_lx) / $spare_pitch_x))}]
set column_pitch [expr {($core_ux - $core_lx) / $columns}]
for {set row 0} {$row < $rows} {incr row} {
  set row_y [expr {$first_row + $row * $row_pitch}]
  set stagger [expr {$row % 2 ? 0.0 : 0.5}]
  for {set column 0} {$column < $columns + ($row % 2)} {incr column} {
    set column_x [expr {$core_lx + ($column + $stagger) * $column_pitch - $spare_row_width / 2}]
    set column_x [expr {min(max($column_x, $core_lx + 1.0), $core_ux - $spare_row_width - 1.0)}]
    lassign [emptiest_place $column_x $row_y $spare_shift_x $spare_shift_y [expr {$spine_ly + $bank_band_height}] \
      [expr {$spine_uy - $bank_band_height}]] x y
    spare_group [format g%02d%d $column $row] $generic $x $y $core_clock $core_reset
    incr clusters
  }
}

# Each pocket opens to the spine only through the pair's gap, so its cluster stands in the
# port window, a third of the way from the gap to the core edge.
spare_group north $generic [expr {$centre_x - 20.0}] \
  [expr {$north_pocket_ly + ($core_uy - $north_pocket_ly) / 3.0}] $core_clock $core_reset
spare_group south $generic [expr {$centre_x - 20.0}] \
  [expr {$south_pocket_uy - ($south_pocket_uy - $core_ly) / 3.0}] $core_clock $core_reset
incr clusters 2

# the west end's cluster at the bus registers, with two more flip-flops on clk_fabric
lassign [centre_of $fabric_registers] x y
spare_group west $generic $x $y $core_clock $core_reset
spare_group west_fabric {sdfrbpq_1 sdfrbpq_1} [expr {$x + 20.0}] [expr {$y + 8.0}] $fabric_clock $fabric_reset
incr clusters

# reserve at the write register's input multiplexers, in groups of four along the row
set write_muxes {}
for {set bit 0} {$bit < 32} {incr bit} {
  set register [find_plain "u_writer.wr_data\[$bit\]_reg"]
  set net [[$register findITerm D] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend write_muxes [list [lindex [centre_of [list [$iterm getInst]]] 0] [$iterm getInst]]
    }
  }
}
set write_muxes [lsort -real -index 0 $write_muxes]
set group 0
set position 0
for {set first 0} {$first < [llength $write_muxes]} {incr first 4} {
  set members [lmap item [lrange $write_muxes $first [expr {$first + 3}]] {lindex $item 1}]
  foreach mux $members {
    lassign [centre_of [list $mux]] x y
    spare_group [format write_mux%02d $position] {nor2b_1 antennanp} [expr {$x + 4.0}] $y $core_clock $core_reset
    incr position
  }
  lassign [centre_of $members] x y
  spare_group write[format %02d $group] {nand2_1 nor2_1 buf_4 buf_4 buf_4 dlygate4sd3_1} $x \
    [expr {$y - 4.0}] $core_clock $core_reset
  incr group
}

# Reserved flip-flops on the leaves that the change uses: the writer's header leaf, the gate
# sequencer's start leaf and the free leaf of the result register, each with a delay cell at
# its data pin and two diodes. Those on the header leaf stand at the write multiplexers, which
# read the pulse's inhibit, each with a mux2 for an enable.
set header_clock [[[find_plain u_writer.u_header_clock_gate.gate_cell] findITerm GCLK] getNet]
set start_gate [find_plain u_gate_seq.u_start_clock_gate.gate_cell]
set start_clock [[$start_gate findITerm GCLK] getNet]
set start_sinks {}
foreach iterm [$start_clock getITerms] {
  if {[$iterm isInputSignal]} {
    lappend start_sinks [$iterm getInst]
  }
}
lassign [centre_of [lmap item $write_muxes {lindex $item 1}]] x y
spare_group header {sdfrbpq_1 mux2_1 dlygate4sd3_1 antennanp antennanp sdfrbpq_1 mux2_1 dlygate4sd3_1 antennanp antennanp} \
  $x $y $header_clock $core_reset
lassign [centre_of $start_sinks] x y
spare_group start {sdfrbpq_1 dlygate4sd3_1 antennanp antennanp sdfrbpq_1 dlygate4sd3_1 antennanp antennanp} \
  $x $y $start_clock $core_reset
lassign [centre_of [list $result_valid]] x y
spare_group result {sdfrbpq_1 dlygate4sd3_1 antennanp antennanp sdfrbpq_1 dlygate4sd3_1 antennanp antennanp} \
  [expr {$x + 10.0}] $y $core_clock $core_reset

# res_flag, constant in the base, leaves through a port buffer beside its pin, so that a
# change moves only the buffer's input
set flag_net [[$block findBTerm res_flag] getNet]
set flag_tie "NULL"
foreach iterm [$flag_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set flag_tie $iterm
  }
}
if {$flag_tie eq "NULL" || [[[$flag_tie getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
  utl::error FLW 73 "res_flag is not driven by a tie cell"
}
set port_buffer_master [$db findMaster $row_buffer]
set port_buffer [odb::dbInst_create $block $port_buffer_master res_flag_port_buffer]
set tie_box [[$flag_tie getInst] getBBox]
$port_buffer setLocation [$tie_box xMax] [$tie_box yMin]
$port_buffer setPlacementStatus PLACED
set tie_net [spare_net res_flag_tie]
$flag_tie disconnect
odb::dbITerm_connect $flag_tie $tie_net
odb::dbITerm_connect [$port_buffer findITerm A] $tie_net
odb::dbITerm_connect [$port_buffer findITerm X] $flag_net
$port_buffer setDoNotTouch 1

# the list of spares with their places and clocks, for the reports and the hand-off
set spare_area 0.0
set report [open $out_dir/reports/spares.txt w]
puts $report "name master x_um y_um clock"
foreach inst $spare_cells {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set clock -
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set clock [[$clock_pin getNet] getName]
  }
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.2f %.2f %s" [$inst getName] [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $clock]
}
close $report
utl::info FLW 74 [format "%d spare cells in %d generic clusters and the reserve, %.0f um2, %d inputs tied" \
  [llength $spare_cells] $clusters $spare_area $spare_inputs]
