source flow/settings.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set design_input $build_dir/timing_eco_2/mtd.odb
source flow/load.tcl
set out_dir $build_dir/final
file mkdir $out_dir/reports

# The clock trunk's cells are don't-touch, and global_connect passes over such cells
# (ODB-0383): their supply pins are joined here as the grid's rules join every other
# cell's. On route-8 sign-off's grid check found the 52 supply pins of the trunk's 26
# cells on no net.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# database, DEF and netlist
write_db $out_dir/mtd.odb
write_def $out_dir/mtd.def
# fill cells have no pins, so the netlist leaves them out
write_verilog -remove_cells $fill_cells $out_dir/mtd.v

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

# spare cells with their places and clock leaves, the hand-off's list for later changes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares [open $out_dir/reports/spares.txt w]
puts $spares "name master x_um y_um clock"
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set clock -
  if {[$inst findITerm CLK] ne "NULL"} {
    set clock [[[$inst findITerm CLK] getNet] getName]
  }
  lassign [$inst getLocation] x y
  puts $spares [format "%s %s %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
}
close $spares

# picture, with the spares marked
exec klayout -zz -r scripts/layout_png.py -rd layout_def=$out_dir/mtd.def \
  -rd lefs=[join [concat $tech_lef $cell_lef $macro_lefs]] -rd png=$out_dir/mtd.png \
  -rd marks=$out_dir/reports/spares.txt >@ stdout 2>@ stderr
