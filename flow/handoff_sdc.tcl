source flow/settings.tcl
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads
set mode $::env(MODE)
set out_dir $build_dir/handoff
file mkdir $out_dir

define_corners slow
foreach lib $corner_libs(slow) {
  read_liberty -corner slow $lib
}
read_db $build_dir/final/mtd.odb

# the port budgets refer to the register nearest the mean clock arrival, found on the
# hand-off's parasitics of the slow corner
read_spef $out_dir/mtd_slow.spef
set ::clock_tree_built 1
set ::MODE $mode
read_sdc $sdc_file
write_sdc -no_timestamp -digits 4 $out_dir/mtd_$mode.sdc
