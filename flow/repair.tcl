# Setup repair can string dozens of single-fanout rebuffer cells along one path and then
# fail on it. Such strings of four or more are taken out again and the path is repaired
# by sizing alone, after the merged nets are repaired for fanout and slew.
proc remove_rebuffer_strings {args} {
  set block [ord::get_db_block]
  array set next {}
  array set has_previous {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set sinks {}
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks [$load getInst]
        }
      }
      if {[llength $sinks] == 1 && [string match rebuffer* [[lindex $sinks 0] getName]]} {
        set next([$inst getName]) [[lindex $sinks 0] getName]
        set has_previous([[lindex $sinks 0] getName]) 1
      }
    }
  }
  set names {}
  foreach start [array names next] {
    if {[info exists has_previous($start)]} {
      continue
    }
    set chain [list $start]
    while {[info exists next([lindex $chain end])]} {
      lappend chain $next([lindex $chain end])
    }
    if {[llength $chain] >= 4} {
      lappend names {*}$chain
    }
  }
  if {[llength $names] > 0} {
    remove_buffers {*}$names
    # the merged nets can carry more loads than the fanout limit, or a slow slew
    repair_design
    repair_timing -setup -skip_buffering {*}$args
  }
  return [llength $names]
}
