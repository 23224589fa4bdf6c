set_thread_count $threads

# timing views, both corners
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# design
if {[file extension $design_input] eq ".odb"} {
  read_db $design_input
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_verilog $design_input
  link_design mtd
}

# constraints in the flow's mode
# a constraint that matches nothing only warns in the timer, so the stage stops on it here
set MODE $flow_mode
set ::env(MODE) $flow_mode
utl::teeStringBegin
read_sdc $sdc_file
set sdc_messages [utl::teeStringEnd]
if {[regexp {STA-[0-9]+\][^\n]*(not found|no valid objects)} $sdc_messages unmatched]} {
  utl::error FLW 1 "$sdc_file names an object that does not exist: $unmatched"
}

# The flow repairs to a slew well under the Liberty limit of 2.5 ns, so that long nets are
# fixed at placement and not left at the limit after routing. Sign-off keeps the Liberty limit.
set_max_transition $flow_max_transition [current_design]
# the Liberty's default fanout limit of 8, which sign-off checks and repair_design reads from the
# Liberty too, stated as a constraint of the flow
set_max_fanout $max_fanout [current_design]

source $rc_script
set_dont_use $dont_use
