source flow/settings.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set corner $::env(CORNER)
set out_dir $build_dir/handoff
file mkdir $out_dir

# typical views, for the hand-off only
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${history_master}_typ_1p20V_25C.lib \
  $sram_dir/lib/${coef_master}_typ_1p20V_25C.lib]
if {![info exists corner_libs($corner)]} {
  utl::error FLW 40 "CORNER is $corner, and the hand-off corners are slow, typ and fast"
}

# one corner a session: with both loaded, the fast view gets the slow corner's delays
define_corners $corner
foreach lib $corner_libs($corner) {
  read_liberty -corner $corner $lib
}
read_db $build_dir/final/mtd.odb

# parasitics as sign-off extracts them. The kit's rules are nominal, and the slow and fast
# corners scale their capacitance by 1.12 and 0.88 with the resistance unchanged.
# Each cut gets the resistance that the technology LEF states, because the flow's
# set_layer_rc has changed the database's.
set tech [ord::get_db_tech]
set stream [open $tech_lef]
set layer ""
set cuts 0
while {[gets $stream line] >= 0} {
  if {[regexp {^LAYER\s+(\w+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    incr cuts
  } elseif {[regexp {^END\s+(\w+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $stream
if {$cuts == 0} {
  utl::error FLW 42 "$tech_lef states no cut resistance"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set raw_spef $out_dir/mtd_$corner.raw.spef
write_spef $raw_spef

set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef $out_dir/mtd_$corner.spef
set in [open $raw_spef]
set out [open $spef w]
while {[gets $in line] >= 0} {
  if {[regexp {^\*C_UNIT\s+([0-9.]+)\s+PF$} $line -> unit]} {
    puts $out "*C_UNIT [format %g [expr {$unit * $capacitance_scale}]] PF"
    break
  }
  puts $out $line
}
if {[eof $in]} {
  utl::error FLW 41 "$raw_spef has no *C_UNIT line in PF"
}
fcopy $in $out
close $in
close $out
file delete $raw_spef
read_spef $spef

# Liberty from the functional constraints. The SDC's driving cells are skipped, because
# write_timing_model adds the clock port's driver to every arc and the chip level brings its own.
set ::clock_tree_built 1
set ::MODE func
proc set_driving_cell {args} {}
read_sdc $sdc_file
write_timing_model -library_name mtd_$corner -cell_name mtd $out_dir/mtd_$corner.lib

# abstract, netlist, layout and database, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/mtd.lef
  write_verilog -remove_cells $fill_cells $out_dir/mtd.v
  file copy -force $build_dir/final/mtd.gds $build_dir/final/mtd.odb $out_dir
}
