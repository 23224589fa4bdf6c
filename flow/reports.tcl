proc timing_line {label} {
  return [format "%s: slow worst slack %.3f ns, tns %.3f ns, fast hold %.3f ns, slow hold %.3f ns" $label \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene fast] [sta::worst_slack -min -scene slow]]
}

# the heaviest read-data net of each SRAM at the slow corner, against its pins' limit of 64 fF
proc report_sram_read_loads {file_name} {
  set scene [sta::find_scene slow]
  set report [open $file_name w]
  set worst 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set heaviest 0.0
    set heaviest_pin ""
    foreach iterm [$inst getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [sta::find_net [[$iterm getNet] getName]]
      set load [expr {[$net capacitance $scene max] * 1e15}]
      if {$load > $heaviest} {
        set heaviest $load
        set heaviest_pin [[$iterm getMTerm] getName]
      }
    }
    puts $report [format "%-36s %-12s %6.1f fF" [$inst getName] $heaviest_pin $heaviest]
    set worst [expr {max($worst, $heaviest)}]
  }
  puts $report [format "heaviest read-data net %.1f fF" $worst]
  close $report
}
