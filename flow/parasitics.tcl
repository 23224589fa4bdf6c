# routed parasitics as sign-off extracts them: the kit's nominal rules, its
# via resistances, and the capacitance scaled for each corner. The rules hold
# one nominal set, so the corners differ in capacitance alone.
# extract_parasitics annotates no corner of the timer by itself, so the result
# is written as a SPEF, which each corner reads.
proc extract_corner_spefs {spef_dir} {
  foreach {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::rcx_rules
  set nominal $spef_dir/nominal.spef
  write_spef $nominal

  set spefs {}
  foreach corner $::corners {
    set spef $spef_dir/$corner.spef
    set in [open $nominal r]
    set out [open $spef w]
    set scaled 0
    while {!$scaled && [gets $in line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * [dict get $::rc_corner_scale $corner]}] $unit"
        set scaled 1
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$scaled} {
      utl::error FLW 80 "$nominal has no C_UNIT line"
    }
    dict set spefs $corner $spef
  }
  return $spefs
}

# The port budgets take their reference register from the clock arrival when
# the SDC is read, so the SDC is read again on the parasitics. The SPEF is then
# read once more, because the SDC's loads reach no net that was read before.
proc read_corner_spefs {spefs} {
  foreach pass {constraints timing} {
    dict for {corner spef} $spefs {
      read_spef -corner $corner $spef
    }
    if {$pass eq "constraints"} {
      read_sdc $::sdc_file
    }
  }
  check_corner_parasitics
}

# every routed net with a load has wire capacitance at every corner
proc check_corner_parasitics {} {
  set routed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend routed [$net getName]
    }
  }
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set missing {}
    foreach name $routed {
      set net [sta::find_net $name]
      if {$net eq "NULL" || [$net wire_capacitance $scene max] <= 0.0} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      utl::error FLW 81 "[llength $missing] of [llength $routed] routed nets have no parasitics at corner $corner, such as [lindex $missing 0]"
    }
  }
}
