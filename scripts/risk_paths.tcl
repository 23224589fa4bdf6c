source flow/settings.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set corner $::env(CORNER)
set mode $::env(MODE)

# the corner's views and sign-off's parasitics of the database
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${history_master}_typ_1p20V_25C.lib \
  $sram_dir/lib/${coef_master}_typ_1p20V_25C.lib]
foreach lib $corner_libs($corner) {
  read_liberty $lib
}
read_db $::env(RISK_DB)
read_spef $::env(RISK_SPEF)

# constraints of the mode, on the built clock tree
set ::clock_tree_built 1
set ::MODE $mode
set ::env(MODE) $mode
read_sdc $sdc_file

set failures 0
set table {}

proc say {text} {
  lappend ::table $text
  puts $text
}

proc fail {text} {
  global failures
  say "FAIL  $text"
  incr failures
}

proc cells {pattern {sequential 0}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $pattern $name] && (!$sequential || [[$inst getMaster] isSequential])} {
      lappend found [sta::find_instance [$inst getName]]
    }
  }
  return $found
}

proc pins {instances pattern} {
  set found {}
  foreach inst $instances {
    foreach pin [get_pins -of_objects $inst] {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend found $pin
      }
    }
  }
  return $found
}

# worst slack in ns of the paths that the arguments select. Where nothing is timed, "constant"
# means that case analysis holds every endpoint, and "off" that it holds the bank's enable, on
# which the SRAM's Liberty makes every check of the pin conditional. Anything else fails.
proc held {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

proc worst {label side endpoints enable args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    set constant [llength $endpoints]
    foreach pin $endpoints {
      if {![held $pin]} {
        set constant 0
        break
      }
    }
    if {$constant > 0} {
      set ::legend(constant) "constant: every endpoint is held by case analysis"
      return constant
    }
    if {$enable ne "" && [held $enable]} {
      set ::legend(off) "off: A_MEN is held at 0, and the SRAM's checks on this pin apply only with A_MEN = 1"
      return off
    }
    fail "$label: no $side path is timed"
    return none
  }
  set slack [tcl::mathfunc::min {*}[lmap end $ends { $end slack }]]
  return [format %.3f [expr {$slack * 1e9}]]
}

proc row {values} {
  say [string trimright [join [lmap value $values { format %-16s $value }] ""]]
}

say "risk paths in mode $mode at the $corner corner"
say "database $::env(RISK_DB)"
say "parasitics $::env(RISK_SPEF)"

# the twelve history banks
set banks {}
foreach inst [cells {^u_hist\[[0-9]+\]\.u_bank\.u_sram$}] {
  regexp {^u_hist\[([0-9]+)\]} [string map {\\ {}} [sta::get_full_name $inst]] -> bank
  dict set banks $bank $inst
}
if {[dict size $banks] != 12} {
  fail "[dict size $banks] history banks found, 12 expected"
}
set operand [cells {^u_operand\.} 1]
if {[llength $operand] == 0} {
  fail "no operand store register found"
}

# hold decision into each bank's chip enable and address
say ""
say "hold decision into the bank controls, slack in ns"
row {bank {enable setup} {enable hold} {address setup} {address hold} {enable start}}
foreach bank [lsort -integer [dict keys $banks]] {
  set sram [dict get $banks $bank]
  set enable [pins [list $sram] A_MEN]
  set address [pins [list $sram] {A_ADDR*}]
  if {[llength $enable] != 1 || [llength $address] != 10} {
    fail "bank $bank: [llength $enable] enable and [llength $address] address pins found, 1 and 10 expected"
    continue
  }
  set start "-"
  set ends [find_timing_paths -path_delay max -group_path_count 1 -to $enable]
  if {[llength $ends] > 0} {
    set start [sta::get_full_name [get_property [lindex $ends 0] startpoint]]
  }
  row [list $bank \
    [worst "bank $bank enable" max $enable {} -to $enable] \
    [worst "bank $bank enable" min $enable {} -to $enable] \
    [worst "bank $bank address" max $address $enable -to $address] \
    [worst "bank $bank address" min $address $enable -to $address] \
    $start]
}

# read bus from each bank's read register to the operand store
say ""
say "read bus from the read registers to the operand store, slack in ns"
row {bank setup hold}
foreach bank [lsort -integer [dict keys $banks]] {
  set read [cells "^u_hist\\\[$bank\\\]\\.u_bank\\.data_q" 1]
  if {[llength $read] != 32} {
    fail "bank $bank: [llength $read] read register bits found, 32 expected"
    continue
  }
  if {[llength $operand] == 0} {
    continue
  }
  set endpoints [pins $operand D]
  row [list $bank \
    [worst "bank $bank read bus" max $endpoints {} -from $read -to $operand] \
    [worst "bank $bank read bus" min $endpoints {} -from $read -to $operand]]
}

# write data into each bank
say ""
say "write data into the history banks, slack in ns"
row {bank setup hold}
foreach bank [lsort -integer [dict keys $banks]] {
  set data [pins [list [dict get $banks $bank]] {A_DIN*}]
  set enable [pins [list [dict get $banks $bank]] A_MEN]
  if {[llength $data] != 32 || [llength $enable] != 1} {
    fail "bank $bank: [llength $data] write data pins found, 32 expected"
    continue
  }
  row [list $bank \
    [worst "bank $bank write data" max $data $enable -to $data] \
    [worst "bank $bank write data" min $data $enable -to $data]]
}

# clock arrival at the port registers, beside the mean that the port budgets count from
say ""
say "clock arrival, ns"
row {clock {mean, all} {port registers} minimum mean maximum}
set port_groups {
  clk_core {{smp_valid smp_header smp_data*} {res_valid res_mag* res_gate* res_bin*}}
  clk_fabric {{ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} {ahb_hreadyout ahb_hresp ahb_hrdata*}}
}
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
dict for {clock ports} $port_groups {
  lassign $ports inputs outputs
  set registers {}
  foreach inst [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] {
    dict set registers [sta::get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [get_ports $outputs] -startpoints_only -only_cells] {
    dict set registers [sta::get_full_name $inst] 1
  }
  set times {}
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $registers [sta::get_full_name [$pin instance]]]} {
        lappend times [expr {[lindex $corners 1] * 1e9}]
      }
    }
  }
  if {[llength $times] == 0} {
    fail "$clock: no port register found"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  row [list $clock [format %.3f [mean_clock_arrival $clock]] [llength $times] \
    [format %.3f [tcl::mathfunc::min {*}$times]] [format %.3f $mean] [format %.3f [tcl::mathfunc::max {*}$times]]]
}

say ""
foreach key [lsort [array names legend]] {
  say $legend($key)
}
if {$failures > 0} {
  say "risk paths: FAIL, $failures groups matched nothing"
} else {
  say "risk paths: every group found its pins and paths"
}
if {[info exists ::env(RISK_TABLE)]} {
  set stream [open $::env(RISK_TABLE) w]
  puts $stream [join $table \n]
  close $stream
}
exit [expr {$failures > 0}]
