source flow/settings.tcl
source flow/eco_lib.tcl
set eco_dir [expr {[info exists ::env(ECO_BUILD_DIR)] ? $::env(ECO_BUILD_DIR) : "build/mtd_eco"}]
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set map_dir $eco_dir/map
set out_dir $eco_dir/final
file mkdir $out_dir/reports
set log [open $out_dir/reports/eco.txt a]
set eco_prefix eco_inhibit
set_thread_count $threads

# timing views, both corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# the mapped change, every other net with fixed wires
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $map_dir/mtd.def
source $map_dir/state.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
set MODE $flow_mode
set ::env(MODE) $flow_mode
read_sdc $sdc_file
set_max_transition $flow_max_transition [current_design]
set_max_fanout $max_fanout [current_design]
source $rc_script
source flow/eco_spares.tcl
note "route session: [llength $touched] nets of the change, [index_spares] spares still free"
foreach name $touched {
  dict set touched_nets $name 1
}

# the change on Metal1 to Metal4
set_routing_layers -signal $min_routing_layer-$change_top_layer -clock $min_routing_layer-$change_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/reports/congestion.rpt
detailed_route -output_drc $out_dir/reports/drc.rpt \
  -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
repair_spare_antennas $touched route

# hold at the change's endpoints, on sign-off's parasitics
# The timer of the editing session is not trusted. The routed change is written
# out, sign-off extracts it at each corner, and the session reads those
# parasitics before it looks at hold.
set route_dir $eco_dir/route
file mkdir $route_dir
write_db $route_dir/mtd.odb
set parasitics_dir $eco_dir/parasitics
exec signoff run signoff/mtd_inhibit.toml --only parasitics -D layout=$route_dir -j $threads \
  --out $parasitics_dir > $route_dir/parasitics.log 2>@1
foreach corner $corners {
  read_spef -corner $corner [glob $parasitics_dir/parasitics/${corner}_*.spef]
}
set timing [open $out_dir/reports/change_timing.txt w]
foreach pin $hold_pins {
  puts $timing [format "before  %-40s hold %7.3f ns  setup %7.3f ns" $pin [pin_hold_slack $pin] [pin_setup_slack $pin]]
}
close $timing
global_route -start_incremental
set hold_cells [spare_hold $hold_pins $eco_hold_margin]
note "hold: [llength $hold_cells] spare delay cells at [llength $hold_pins] endpoints of the change"
if {[llength $hold_cells] > 0} {
  set hold_nets {}
  foreach inst $hold_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend hold_nets [[$iterm getNet] getName]
      }
    }
  }
  note "[route_change [lsort -unique $hold_nets] drc_hold.rpt] nets routed after the hold repair"
  repair_spare_antennas [dict keys $touched_nets] "hold repair"
}
note "antennas: [check_antennas -report_file $out_dir/reports/antennas.txt] nets of the block break the rule"

# wires, dont_touch and supplies as in the base
foreach name $fixed_nets {
  [$block findNet $name] setWireType ROUTED
}
foreach name $held_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $held_nets {
  [$block findNet $name] setDoNotTouch 1
}
global_connect
set map_file [open $out_dir/reports/spare_map.txt w]
puts $map_file [format "%-28s %-18s %-36s %6s" "cell of the change" master spare "um"]
puts $map_file [join $spare_report "\n"]
close $map_file

# database, DEF, netlist and chains
write_db $out_dir/mtd.odb
write_def $out_dir/mtd.def
# fill cells have no pins, so the netlist leaves them out
write_verilog -remove_cells $fill_cells $out_dir/mtd.v
set chains [scan_chains]
write_chain_report $chains $out_dir/reports/chains.txt
foreach chain $chains base $base_chains {
  lassign $chain index length
  if {$length != [lindex $base 1]} {
    note "chain $index: [lindex $base 1] flip-flops in the base, $length after the change"
  }
}

# GDS from the DEF with the kit's cell and SRAM layouts
set kit_gds [list \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $sram_dir/gds/$history_master.gds \
  $sram_dir/gds/$coef_master.gds]
exec klayout -zz -r scripts/stream_gds.py -rd layout_def=$out_dir/mtd.def -rd top=mtd \
  -rd platform_lyt=$platform_dir/sg13g2.lyt -rd layer_map=$platform_dir/sg13g2.map \
  -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] -rd gds_files=[join $kit_gds] \
  -rd lyt=$out_dir/sg13g2.lyt -rd gds=$out_dir/mtd.gds \
  -rd report=$out_dir/reports/gds.txt >@ stdout 2>@ stderr

close $log
