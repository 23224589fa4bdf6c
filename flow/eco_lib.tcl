proc note {text} {
  puts $::log $text
  flush $::log
  utl::info FLW 70 $text
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ones {value} {
  return [string length [string map {0 ""} [format %llb $value]]]
}

proc is_flop {pins} {
  return [expr {[dict exists $pins CLK] && [dict exists $pins D]}]
}

# cell functions from Liberty
# A signature is a random simulation of 2,048 patterns at once, with register,
# macro and input port outputs as free variables (biased, see free_variable). Ports in held_ports are 0 in
# every pattern.
set width 2048
set mask [expr {(1 << $width) - 1}]
namespace eval cell {}

proc cell_function {master pin} {
  global cell_kind
  set key $master/$pin
  if {[info exists cell_kind($key)]} {
    return $cell_kind($key)
  }
  set cell_kind($key) {}
  set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
  if {$lib_pin eq ""} {
    return {}
  }
  set function [$lib_pin function]
  if {$function eq "" || [regexp {\mIQN?\M} $function]} {
    return {}
  }
  if {[regexp {['\"]|[A-Za-z0-9_)]\s+[A-Za-z(!]} $function]} {
    utl::error FLW 71 "$key: function $function is not in the form this script reads"
  }
  if {$function in {0 1}} {
    set arguments {}
    set body [expr {$function ? {return $::mask} : {return 0}}]
  } else {
    set text [string map {! ~ * & + |} $function]
    set arguments [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$&} text
    set body "expr {($text) & \$::mask}"
  }
  proc ::cell::$key $arguments $body
  set cell_kind($key) [list logic $arguments]
  return $cell_kind($key)
}

proc gate_output {cell} {
  global db
  foreach mterm [[$db findMaster $cell] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  return ""
}

# The patterns come in 128 groups of 16. In each group every word (a register
# or port bus, its bits alike) is drawn at one of three densities: each bit 1
# with a probability of 1/64, 1/2 or 63/64, the density chosen at random for
# each word and group. A condition such as "valid and header and a 24-bit time
# of 0" is then true in many patterns of some groups. Uniform patterns alone,
# and patterns that were sparse or dense in every word at once, never reached
# it, and the CPI flag of the inhibit ECO was cut at a base net that differs
# only there (runs/eco-inhibit-1.rst).
set pattern_groups 128

proc random_bits {count} {
  set value 0
  for {set bit 0} {$bit < $count} {incr bit 30} {
    set value [expr {($value << 30) | int(rand() * 1073741824)}]
  }
  return [expr {$value & ((1 << $count) - 1)}]
}

proc free_variable {key} {
  global variables width pattern_groups word_levels
  if {![info exists variables($key)]} {
    set word [regsub -all {\[[0-9]+\]} $key ""]
    if {![info exists word_levels($word)]} {
      set levels {}
      for {set group 0} {$group < $pattern_groups} {incr group} {
        lappend levels [expr {int(rand() * 3)}]
      }
      set word_levels($word) $levels
    }
    set size [expr {$width / $pattern_groups}]
    set value 0
    foreach level $word_levels($word) {
      set bits [random_bits $size]
      for {set draw 0} {$draw < 5} {incr draw} {
        if {$level == 0} {
          set bits [expr {$bits & [random_bits $size]}]
        } elseif {$level == 2} {
          set bits [expr {$bits | [random_bits $size]}]
        }
      }
      set value [expr {($value << $size) | $bits}]
    }
    set variables($key) $value
  }
  return $variables($key)
}

proc reset_signatures {seed} {
  global variables db_signatures eco_signatures held_ports word_levels
  array unset variables
  array unset word_levels
  array unset db_signatures
  array unset eco_signatures
  expr {srand($seed)}
  foreach port $held_ports {
    set variables(port:$port) 0
  }
}

proc db_signature {net} {
  global db_signatures
  if {[info exists db_signatures($net)]} {
    return $db_signatures($net)
  }
  set value 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set value [free_variable port:[plain [$bterm getName]]]
    }
  }
  set driver [output_iterm $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    lassign [cell_function $master $pin] kind arguments
    if {$kind eq "logic"} {
      set values {}
      foreach argument $arguments {
        set input [[$inst findITerm $argument] getNet]
        lappend values [expr {$input eq "NULL" ? 0 : [db_signature $input]}]
      }
      set value [::cell::$master/$pin {*}$values]
    } else {
      set value [free_variable pin:[plain [$inst getName]]/$pin]
    }
  }
  set db_signatures($net) $value
  return $value
}

# changed netlist
# Flat Yosys output: one statement per cell, buses of macro pins written as
# concatenations, no assign statements.
proc read_changed_netlist {path} {
  global db eco_master eco_pins eco_driver eco_input eco_inputs eco_outputs
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {/\*.*?\*/} $text "" text
  set eco_inputs {}
  set eco_outputs {}
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$} $statement -> direction high low name]} {
      set bits [list $name]
      if {$high ne ""} {
        set bits {}
        for {set index $low} {$index <= $high} {incr index} {
          lappend bits "$name\[$index\]"
        }
      }
      lappend eco_${direction}s {*}$bits
      continue
    }
    if {[regexp {^(wire|module|endmodule|inout)\M} $statement] || $statement eq ""} {
      continue
    }
    if {[regexp {^assign\M} $statement]} {
      utl::error FLW 72 "$path has an assign statement: $statement"
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      utl::error FLW 73 "unread statement in $path: [string range $statement 0 80]"
    }
    set name [plain $name]
    set db_master [$db findMaster $master]
    if {$db_master eq "NULL"} {
      utl::error FLW 74 "$name: no master $master in the database"
    }
    set eco_master($name) $master
    set eco_pins($name) {}
    foreach {- pin value} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set value [string trim $value]
      if {$value eq ""} {
        continue
      }
      set connections {}
      if {[string index $value 0] eq "\{"} {
        set bits [split [string trim $value "{} "] ","]
        set index [llength $bits]
        foreach bit $bits {
          incr index -1
          lappend connections "$pin\[$index\]" [plain [string trim $bit]]
        }
      } else {
        lappend connections $pin [plain $value]
      }
      foreach {bit net} $connections {
        dict set eco_pins($name) $bit $net
        if {[[$db_master findMTerm $bit] getIoType] eq "OUTPUT"} {
          set eco_driver($net) [list $name $bit]
        }
      }
    }
  }
  foreach port $eco_inputs {
    set eco_input($port) 1
  }
}

proc eco_signature {net} {
  global eco_signatures eco_input eco_driver eco_master eco_pins
  if {[info exists eco_signatures($net)]} {
    return $eco_signatures($net)
  }
  set value 0
  if {[info exists eco_input($net)]} {
    set value [free_variable port:$net]
  } elseif {[regexp {^1'[bh]([01])$} $net -> bit]} {
    set value [expr {$bit ? $::mask : 0}]
  } elseif {[info exists eco_driver($net)]} {
    lassign $eco_driver($net) inst pin
    set master $eco_master($inst)
    lassign [cell_function $master $pin] kind arguments
    if {$kind eq "logic"} {
      set values {}
      foreach argument $arguments {
        set input [expr {[dict exists $eco_pins($inst) $argument] ? [dict get $eco_pins($inst) $argument] : ""}]
        lappend values [expr {$input eq "" ? 0 : [eco_signature $input]}]
      }
      set value [::cell::$master/$pin {*}$values]
    } else {
      set value [free_variable pin:$inst/$pin]
    }
  }
  set eco_signatures($net) $value
  return $value
}

# base cells and nets by name, and the fill as boxes
# Names, not handles, mark what belongs to the base: the database gives the
# handle of a removed cell to the next cell it creates.
proc index_base {} {
  global block db_inst base_insts base_nets fill_boxes
  set base_insts {}
  set base_nets {}
  set fill_boxes {}
  foreach net [$block getNets] {
    dict set base_nets [$net getName] 1
  }
  foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set box [$inst getBBox]
      lappend fill_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    set db_inst($name) $inst
    dict set base_insts [$inst getName] 1
  }
}

# registers and outputs whose function changed
# Outputs that match inserted_outputs are added after synthesis and are not
# compared.
proc find_changes {} {
  global block eco_master eco_pins eco_outputs db_inst inserted_outputs
  global new_flops new_flop_set changed_flops scan_master changed_outputs compared_outputs
  set new_flops {}
  set changed_flops {}
  set scan_master {}
  foreach name [lsort [array names eco_master]] {
    set pins $eco_pins($name)
    if {![is_flop $pins]} {
      continue
    }
    if {![info exists db_inst($name)]} {
      lappend new_flops $name
      set new_flop_set($name) 1
      continue
    }
    dict set scan_master $eco_master($name) [[$db_inst($name) getMaster] getName]
    set d_net [[$db_inst($name) findITerm D] getNet]
    if {[eco_signature [dict get $pins D]] != [db_signature $d_net]} {
      lappend changed_flops $name
    }
  }
  foreach name [array names db_inst] {
    set inst $db_inst($name)
    if {[$inst findITerm SCD] ne "NULL" && ![info exists eco_master($name)] && ![string match spare_* $name]} {
      utl::error FLW 75 "$name is in the database but not in the changed netlist"
    }
  }
  set changed_outputs {}
  set compared_outputs {}
  foreach port $eco_outputs {
    foreach pattern $inserted_outputs {
      if {[string match $pattern $port]} {
        set port ""
      }
    }
    if {$port eq ""} {
      continue
    }
    lappend compared_outputs $port
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      utl::error FLW 76 "output $port of the changed netlist is not a port of the database"
    }
    if {[eco_signature $port] != [db_signature [$bterm getNet]]} {
      lappend changed_outputs $port
    }
  }
}

# equivalent nets of the base
# With cut_at_equal_nets set, any net of the base with the signature of a net
# in a changed cone is taken as a cut point; otherwise cones are copied down to
# registers, ports and macros, and equal nets serve only to find reset nets. Nets that are 1 or 0 in nearly every pattern are never
# matched, because the random patterns cannot tell such functions apart.
proc index_equivalent_nets {} {
  global block equivalent rare_limit width
  set rare_limit [expr {$width / 64}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL} || [output_iterm $net] eq ""} {
      continue
    }
    lappend equivalent([db_signature $net]) $net
  }
}

proc equal_nets {eco_net} {
  global equivalent
  set signature [eco_signature $eco_net]
  return [expr {[info exists equivalent($signature)] ? $equivalent($signature) : {}}]
}

proc nearest_net {nets anchor} {
  lassign $anchor x y
  set best ""
  set best_distance 0
  set best_room 0
  foreach net $nets {
    lassign [inst_center [[output_iterm $net] getInst]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    set room [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]] < $::max_fanout}]
    if {$best eq "" || $room > $best_room || ($room == $best_room && $distance < $best_distance)} {
      set best $net
      set best_distance $distance
      set best_room $room
    }
  }
  return $best
}

# cone copy
# New cells are named after eco_prefix. touched_nets collects every net that
# gains or loses a pin, for the incremental route.
set new_cells 0
set new_nets 0
set touched_nets {}
set created_insts {}
set fixed_targets {}
set kept_routes {}
set dead_nets {}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc connect {iterm net} {
  $iterm connect $net
  touch $net
}

proc new_cell {master anchor} {
  global block db new_cells created_insts eco_prefix
  incr new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] ${eco_prefix}_$new_cells]
  dict set created_insts $inst $anchor
  return $inst
}

proc new_net {eco_net} {
  global block new_nets eco_prefix
  if {$eco_net ne "" && ![string match _* $eco_net] && [$block findNet [escaped $eco_net]] eq "NULL"} {
    return [odb::dbNet_create $block [escaped $eco_net]]
  }
  incr new_nets
  while {[$block findNet ${eco_prefix}_net_$new_nets] ne "NULL"} {
    incr new_nets
  }
  return [odb::dbNet_create $block ${eco_prefix}_net_$new_nets]
}

# The net of the base that stands for a net of the changed netlist, built
# from the changed netlist's cells where the base has none. With build set,
# the net itself is always built.
proc copy_net {eco_net anchor {build 0}} {
  global mapped equivalent eco_driver eco_master eco_pins eco_input db_inst
  global new_flop_set rare_limit width block db created_insts scan_master
  if {[info exists mapped($eco_net)]} {
    return $mapped($eco_net)
  }
  set driver_inst ""
  if {[info exists eco_driver($eco_net)]} {
    lassign $eco_driver($eco_net) driver_inst driver_pin
  }
  set from_new_flop [info exists new_flop_set($driver_inst)]
  set signature [eco_signature $eco_net]
  set count [ones $signature]
  if {$::cut_at_equal_nets && !$build && !$from_new_flop && [info exists equivalent($signature)] \
        && $count >= $rare_limit && $count <= $width - $rare_limit} {
    set mapped($eco_net) [nearest_net $equivalent($signature) $anchor]
    return $mapped($eco_net)
  }
  if {[info exists eco_input($eco_net)]} {
    set mapped($eco_net) [[$block findBTerm $eco_net] getNet]
    return $mapped($eco_net)
  }
  if {$driver_inst eq ""} {
    utl::error FLW 77 "$eco_net has no driver in the changed netlist and no equal net in the base"
  }
  if {!$from_new_flop && [lindex [cell_function $eco_master($driver_inst) $driver_pin] 0] ne "logic"} {
    if {![info exists db_inst($driver_inst)]} {
      utl::error FLW 84 "$driver_inst of the changed netlist is not in the database"
    }
    set mapped($eco_net) [[$db_inst($driver_inst) findITerm $driver_pin] getNet]
    return $mapped($eco_net)
  }
  set net [new_net $eco_net]
  set mapped($eco_net) $net
  if {$from_new_flop} {
    set master [dict get $scan_master $eco_master($driver_inst)]
    set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $driver_inst]]
    dict set created_insts $inst $anchor
  } else {
    set inst [new_cell $eco_master($driver_inst) $anchor]
  }
  connect [$inst findITerm $driver_pin] $net
  dict for {pin input} $eco_pins($driver_inst) {
    if {$pin eq $driver_pin || ($from_new_flop && $pin ne "D")} {
      continue
    }
    connect [$inst findITerm $pin] [copy_net $input $anchor]
  }
  return $net
}

# outputs keep their port nets, whose old drivers are cut off; every port is
# cut before any cone is copied

# The cone of an output drives the port through a buffer of its own, as the
# placement stage's buffer_ports gives every other port.

# rewiring a changed register
# Before a register's whole new cone is copied, one input pin of its old cone,
# up to rewire_depth cells deep on a path that nothing else reads, is tried
# with a net of the new cone, or with one gate of rewire_cells on the inputs of
# such a net. The cheapest candidate that gives the new next state is wired
# in. A change that is a gate in front of an old multiplexer then costs that
# gate alone.
proc copy_cost {eco_net} {
  global cost_seen mapped eco_driver eco_master eco_pins eco_input equivalent new_flop_set rare_limit width
  if {[info exists mapped($eco_net)] || [info exists cost_seen($eco_net)] || [info exists eco_input($eco_net)]} {
    return 0
  }
  set cost_seen($eco_net) 1
  if {![info exists eco_driver($eco_net)]} {
    return 0
  }
  lassign $eco_driver($eco_net) driver_inst driver_pin
  set from_new_flop [info exists new_flop_set($driver_inst)]
  set signature [eco_signature $eco_net]
  set count [ones $signature]
  if {$::cut_at_equal_nets && !$from_new_flop && [info exists equivalent($signature)] && $count >= $rare_limit && $count <= $width - $rare_limit} {
    return 0
  }
  if {!$from_new_flop && [lindex [cell_function $eco_master($driver_inst) $driver_pin] 0] ne "logic"} {
    return 0
  }
  set cost 1
  dict for {pin input} $eco_pins($driver_inst) {
    if {$pin ne $driver_pin && (!$from_new_flop || $pin eq "D")} {
      incr cost [copy_cost $input]
    }
  }
  return $cost
}

proc cone_cost {eco_nets} {
  global cost_seen
  array unset cost_seen
  set cost 0
  foreach net $eco_nets {
    incr cost [copy_cost $net]
  }
  return $cost
}

proc single_load {net} {
  return [expr {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 2 && [output_iterm $net] ne ""}]
}

proc rewire_pins {net depth} {
  set pins {}
  set driver [output_iterm $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[lindex [cell_function [[$inst getMaster] getName] [[$driver getMTerm] getName]] 0] ne "logic"} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isOutputSignal] || $input eq "NULL" || [$input getSigType] ne "SIGNAL"} {
      continue
    }
    lappend pins $iterm
    if {$depth > 1 && [single_load $input]} {
      lappend pins {*}[rewire_pins $input [expr {$depth - 1}]]
    }
  }
  return $pins
}

proc signature_with {net pin value depth} {
  set driver [output_iterm $net]
  if {$depth == 0 || $driver eq ""} {
    return [db_signature $net]
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  set output [[$driver getMTerm] getName]
  lassign [cell_function $master $output] kind arguments
  if {$kind ne "logic"} {
    return [db_signature $net]
  }
  set values {}
  foreach argument $arguments {
    set iterm [$inst findITerm $argument]
    if {$iterm eq $pin} {
      lappend values $value
    } else {
      lappend values [signature_with [$iterm getNet] $pin $value [expr {$depth - 1}]]
    }
  }
  return [::cell::$master/$output {*}$values]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    set rest [lsearch -all -inline -not -exact $items $item]
    foreach tail [permutations $rest] {
      lappend result [list $item {*}$tail]
    }
  }
  return $result
}

proc eco_cone_nets {eco_net depth} {
  global eco_driver eco_master eco_pins
  set nets [list $eco_net]
  if {$depth == 0 || ![info exists eco_driver($eco_net)]} {
    return $nets
  }
  lassign $eco_driver($eco_net) inst pin
  if {[lindex [cell_function $eco_master($inst) $pin] 0] ne "logic"} {
    return $nets
  }
  dict for {input_pin input} $eco_pins($inst) {
    if {$input_pin ne $pin} {
      lappend nets {*}[eco_cone_nets $input [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $nets]
}

proc rewire_patch {name} {
  global db_inst eco_pins eco_driver eco_master rewire_depth rewire_cells
  set inst $db_inst($name)
  set d_net [[$inst findITerm D] getNet]
  set eco_d [dict get $eco_pins($name) D]
  set wanted [eco_signature $eco_d]
  if {[llength [$d_net getITerms]] != 2} {
    return {}
  }
  set pins [rewire_pins $d_net $rewire_depth]

  # candidates: a net of the new cone, or one gate on its driver's inputs
  set candidates {}
  foreach eco_net [eco_cone_nets $eco_d 3] {
    lappend candidates [list [eco_signature $eco_net] net $eco_net [cone_cost [list $eco_net]]]
    if {![info exists eco_driver($eco_net)]} {
      continue
    }
    lassign $eco_driver($eco_net) driver pin
    if {[lindex [cell_function $eco_master($driver) $pin] 0] ne "logic"} {
      continue
    }
    set inputs {}
    dict for {input_pin input} $eco_pins($driver) {
      if {$input_pin ne $pin} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] > 3} {
      continue
    }
    set input_cost [cone_cost $inputs]
    foreach cell $rewire_cells {
      lassign [cell_function $cell [gate_output $cell]] kind arguments
      if {[llength $arguments] != [llength $inputs]} {
        continue
      }
      foreach order [permutations $inputs] {
        set values [lmap input $order {eco_signature $input}]
        set signature [::cell::$cell/[gate_output $cell] {*}$values]
        lappend candidates [list $signature gate [list $cell $arguments $order] [expr {1 + $input_cost}]]
      }
    }
  }

  set best {}
  foreach pin $pins {
    foreach candidate $candidates {
      lassign $candidate signature kind what cost
      if {$best ne "" && $cost >= [lindex $best 0]} {
        continue
      }
      if {[signature_with $d_net $pin $signature [expr {$rewire_depth + 1}]] == $wanted} {
        set best [list $cost $pin $kind $what]
      }
    }
  }
  return $best
}

# A changed register takes the cheapest rewiring of its old cone, or else the
# whole new cone on its D pin, and the proc returns 1 when it was rewired. A
# gate wired in front of a pin stands at that pin's cell, and an input of the
# gate with the function of the pin's old net reads that net, so that the old
# net keeps its route.
proc rewire_or_copy {name} {
  global db_inst eco_pins dead_nets fixed_targets kept_routes
  set inst $db_inst($name)
  set d_pin [$inst findITerm D]
  set old_net [$d_pin getNet]
  set anchor [inst_center $inst]
  set patch [rewire_patch $name]
  set full_cost [cone_cost [list [dict get $eco_pins($name) D]]]
  if {$patch ne "" && [lindex $patch 0] < $full_cost} {
    lassign $patch cost pin kind what
    set anchor [inst_center [$pin getInst]]
    if {$kind eq "net"} {
      set new_net [copy_net $what $anchor]
    } else {
      lassign $what cell arguments order
      set gate [new_cell $cell $anchor]
      dict set fixed_targets $gate 1
      set new_net [new_net ""]
      connect [$gate findITerm [gate_output $cell]] $new_net
      foreach argument $arguments input $order {
        if {[eco_signature $input] == [db_signature [$pin getNet]]} {
          connect [$gate findITerm $argument] [$pin getNet]
          dict set kept_routes [$gate findITerm $argument] 1
        } else {
          connect [$gate findITerm $argument] [copy_net $input $anchor]
        }
      }
    }
    set old_net [$pin getNet]
    touch $old_net
    $pin disconnect
    connect $pin $new_net
    lappend dead_nets [$old_net getName]
    return 1
  }
  set new_net [copy_net [dict get $eco_pins($name) D] $anchor]
  if {$new_net ne $old_net} {
    touch $old_net
    $d_pin disconnect
    connect $d_pin $new_net
    lappend dead_nets [$old_net getName]
  }
  return 0
}

# dead gates: logic that no longer drives anything, followed back through its
# inputs
proc sweep {names} {
  global block
  set removed {}
  while {[llength $names] > 0} {
    set name [lindex $names end]
    set names [lrange $names 0 end-1]
    if {[string match __driver__* $name]} {
      set inst [$block findInst [string range $name 10 end]]
      set net ""
    } else {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      set driver [output_iterm $net]
      if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
    }
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    set removable 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[lindex [cell_function $master [[$iterm getMTerm] getName]] 0] ne "logic"} {
          set removable 0
        }
        if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set removable 0
        }
      }
    }
    if {!$removable} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend inputs [[$iterm getNet] getName]
        touch [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    if {$net ne ""} {
      odb::dbNet_destroy $net
    }
    lappend names {*}$inputs
  }
  return $removed
}

# the edited database against the changed netlist, at every register and
# compared output
proc netlist_mismatches {} {
  global block eco_master eco_pins compared_outputs
  set mismatches {}
  foreach name [array names eco_master] {
    if {![is_flop $eco_pins($name)]} {
      continue
    }
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL" || [eco_signature [dict get $eco_pins($name) D]] != [db_signature [[$inst findITerm D] getNet]]} {
      lappend mismatches $name
    }
  }
  foreach port $compared_outputs {
    if {[eco_signature $port] != [db_signature [[$block findBTerm $port] getNet]]} {
      lappend mismatches $port
    }
  }
  return $mismatches
}

# target places
# Each new cell goes to the mean place of the pins it connects to, found by a
# few rounds of averaging, since new cells also connect to each other.
proc pin_place {iterm} {
  global targets
  set inst [$iterm getInst]
  if {[info exists targets($inst)]} {
    return $targets($inst)
  }
  return [inst_center $inst]
}

proc average_places {insts} {
  global targets fixed_targets
  for {set round 0} {$round < 20} {incr round} {
    foreach inst $insts {
      if {[dict exists $fixed_targets $inst]} {
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lassign [pin_place $other] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
        foreach bterm [$net getBTerms] {
          set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
          set sum_x [expr {$sum_x + [$box xMin]}]
          set sum_y [expr {$sum_y + [$box yMin]}]
          incr count
        }
      }
      if {$count > 0} {
        set targets($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
}

# clock leaves
# A new register joins the leaf net of its own clock gate (or of the free
# tree of a clock port) whose buffer lies nearest, among leaves with fewer
# loads than fanout_limit, and then stands beside that buffer. Loads count
# every pin on the leaf, since a leaf can carry a diode or a clock gate beside
# its registers.
proc clock_leaves {source_net stop_at_gates} {
  set leaves {}
  set queue [list $source_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "CLK" && [$inst findITerm D] ne "NULL"} {
        incr sinks
      } elseif {$pin eq "A" && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {$pin eq "CLK" && !$stop_at_gates} {
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
    if {$sinks > 0} {
      lappend leaves [list $net $loads]
    }
  }
  return $leaves
}

proc join_clock_leaf {name} {
  global block eco_pins eco_input eco_driver db_inst targets data_place clock_report fanout_limit dbu
  set inst [$block findInst [escaped $name]]
  set clock_net [dict get $eco_pins($name) CLK]
  if {[info exists eco_input($clock_net)]} {
    set source [[$block findBTerm $clock_net] getNet]
    set gate $clock_net
  } else {
    set gate [lindex $eco_driver($clock_net) 0]
    set source [[$db_inst($gate) findITerm GCLK] getNet]
  }
  lassign $targets($inst) x y
  set best ""
  foreach leaf [clock_leaves $source [info exists eco_input($clock_net)]] {
    lassign $leaf net loads
    if {$loads >= $fanout_limit} {
      continue
    }
    lassign [inst_center [[output_iterm $net] getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_place [list $leaf_x $leaf_y]
    }
  }
  if {$best eq ""} {
    utl::error FLW 79 "$name: no leaf of $gate has room for another register"
  }
  connect [$inst findITerm CLK] $best
  set data_place($inst) $targets($inst)
  set targets($inst) $best_place
  dict set clock_report $name [list $gate [$best getName] [format %.0f [expr {$best_distance / double($dbu)}]]]
}

# resets and scan enables
# Each new register takes the nearest net of the base's reset tree, or of its
# scan enable tree, that has room for one more load, so that no buffer of
# those trees has to be added.
proc spare_net {nets place limit} {
  lassign $place x y
  set best ""
  foreach net $nets {
    set driver [output_iterm $net]
    if {$driver eq "" || [llength [$net getITerms]] - 1 >= $limit} {
      continue
    }
    lassign [inst_center [$driver getInst]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc scan_enable_nets {} {
  global db_inst
  set nets {}
  foreach name [array names db_inst] {
    set sce [$db_inst($name) findITerm SCE]
    if {$sce ne "NULL" && [$sce getNet] ne "NULL"} {
      dict set nets [$sce getNet] 1
    }
  }
  return [dict keys $nets]
}

proc join_reset_and_enable {name reset_nets enable_nets} {
  global block targets fanout_limit
  set inst [$block findInst [escaped $name]]
  set reset [spare_net $reset_nets $targets($inst) $fanout_limit]
  set enable [spare_net $enable_nets $targets($inst) $fanout_limit]
  if {$reset eq "" || $enable eq ""} {
    utl::error FLW 80 "$name: no reset or scan enable net with room for another load"
  }
  connect [$inst findITerm RESET_B] $reset
  connect [$inst findITerm SCE] $enable
}

# scan chains
# A chain is followed back from a net through scan flip-flops (SCD) and
# single-input cells (buffers, delay cells) to its scan input port.
proc chain_back {net} {
  set flops {}
  for {set steps 0} {$steps < 100000} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $flops]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq ""} {
      return [list none $flops]
    }
    set previous [$driver getInst]
    if {[$previous findITerm SCD] ne "NULL"} {
      lappend flops $previous
      set net [[$previous findITerm SCD] getNet]
    } else {
      set net [[$previous findITerm A] getNet]
    }
    if {$net eq "NULL"} {
      return [list none $flops]
    }
  }
  return [list none $flops]
}

proc chain_place {inst} {
  lassign [chain_back [[$inst findITerm SCD] getNet]] port flops
  return [list $port [llength $flops]]
}

# every chain from its scan output port, as chain index, length, first and
# last flip-flop
proc scan_chains {} {
  global block
  set chains {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    lassign [chain_back [$bterm getNet]] port flops
    if {$port ne "scan_in\[$index\]"} {
      utl::error FLW 85 "[$bterm getName] does not lead back to scan_in\[$index\] but to $port"
    }
    lappend chains [list $index [llength $flops] [[lindex $flops end] getName] [[lindex $flops 0] getName]]
  }
  return [lsort -integer -index 0 $chains]
}

# the stitching stage's report form, which scripts/scan_shift.sh reads
proc write_chain_report {chains path} {
  set file [open $path w]
  foreach chain $chains {
    lassign $chain index length first last
    puts $file [format "chain %d  %4d flip-flops  first %s  last %s" $index $length $first $last]
  }
  close $file
}

# The new register goes into the chain just ahead of a register on its own
# leaf and takes that register's scan input, so the shift path between them
# stays on one leaf.
proc join_scan_chain {name} {
  global block targets created_insts chain_report
  set inst [$block findInst [escaped $name]]
  lassign $targets($inst) x y
  set follower ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other findITerm SCD] eq "NULL" || [dict exists $created_insts $other]} {
      continue
    }
    lassign [inst_center $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$follower eq "" || $distance < $follower_distance} {
      set follower $other
      set follower_distance $distance
    }
  }
  if {$follower eq ""} {
    utl::error FLW 81 "$name: no scan register on its leaf"
  }
  set scan_in [[$follower findITerm SCD] getNet]
  connect [$inst findITerm SCD] $scan_in
  [$follower findITerm SCD] disconnect
  connect [$follower findITerm SCD] [[$inst findITerm Q] getNet]
  touch $scan_in
  lassign [chain_place $inst] chain position
  dict set chain_report $name [list $chain $position [$follower getName]]
}

# free area near a place, from the fill of the base
proc free_area {place radius} {
  global fill_boxes dbu
  lassign $place x y
  set area 0
  foreach box $fill_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x - $radius && $x0 < $x + $radius && $y1 > $y - $radius && $y0 < $y + $radius} {
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return [format "(%.1f, %.1f) um, %.0f um2 free" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$area / $dbu / $dbu}]]
}

# taps on base nets
# A new cell that reads a base net far from every base pin of that net would
# add a long wire to it and slow the base paths through it. Such a reader
# takes the net through a new buffer beside the nearest of those pins
# instead, and so does every reader of an input port, which must meet only
# buffers. A rewired gate's input that kept the old net, and the clock, reset,
# scan enable and scan pins of new flip-flops, which were chosen by place, are
# left as they are.
proc isolate_taps {insts limit buffer_master} {
  global base_insts base_nets targets kept_routes
  set taps 0
  foreach inst $insts {
    lassign $targets($inst) x y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL" \
            || ![dict exists $base_nets [$net getName]] \
            || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD} || [dict exists $kept_routes $iterm]} {
        continue
      }
      set port 0
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set port 1
        }
      }
      set best ""
      foreach other [$net getITerms] {
        if {![dict exists $base_insts [[$other getInst] getName]]} {
          continue
        }
        lassign [inst_center [$other getInst]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $other_x $other_y]
          set best_distance $distance
        }
      }
      if {$best eq "" || (!$port && $best_distance <= $limit)} {
        continue
      }
      set buffer [new_cell $buffer_master $best]
      set targets($buffer) $best
      dict set ::fixed_targets $buffer 1
      set tap [new_net ""]
      connect [$buffer findITerm A] $net
      $iterm disconnect
      connect $iterm $tap
      connect [$buffer findITerm X] $tap
      incr taps
    }
  }
  return $taps
}

# placement with the base held
# Every placed cell outside the given set is locked, so that only those cells
# move, and is set PLACED again afterwards.
proc lock_placed {} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {insts} {
  foreach inst $insts {
    $inst setPlacementStatus PLACED
  }
}

proc place_at_targets {insts} {
  global targets
  foreach inst $insts {
    lassign $targets($inst) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Only the nets of the change are open to repair_design, which buffers their
# fanout and long wires. Their base drivers are held too, so that they are
# buffered rather than resized: a resized hold delay cell of the base would
# take its delay from a base path.
proc repair_change_nets {} {
  global block touched_nets base_insts
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]]} {
      if {![$net isDoNotTouch]} {
        lappend held $net
      }
      continue
    }
    set driver [output_iterm $net]
    if {$driver ne "" && [dict exists $base_insts [[$driver getInst] getName]] && ![[$driver getInst] isDoNotTouch]} {
      lappend held [$driver getInst]
    }
  }
  foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
  }
  estimate_parasitics -placement
  repair_design
  foreach object [lsort -unique $held] {
    $object setDoNotTouch 0
  }
}

proc check_legal {report} {
  set violations [check_placement -verbose -report_file_name $report]
  if {$violations > 0} {
    utl::error FLW 82 "$violations placement violations"
  }
}

# added and moved cells against the base, with the limit on both
set change_limit 200

proc count_changes {stage} {
  global block base_insts base_places created_insts targets removed_cells dbu out_dir change_limit
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $base_insts [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      lappend added $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
          touch [$iterm getNet]
        }
      }
    }
  }
  set moved 0
  dict for {name place} $base_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
      incr moved
    }
  }
  set displacement 0
  foreach inst $added {
    if {[dict exists $created_insts $inst] && [info exists targets($inst)]} {
      lassign $targets($inst) x y
      lassign [inst_center $inst] placed_x placed_y
      set displacement [expr {max($displacement, abs($placed_x - $x) + abs($placed_y - $y))}]
    }
  }
  note [format "%s: %d cells added (%d by repair), %d removed, %d moved; largest move from a target %.1f um" \
    $stage [llength $added] [expr {[llength $added] - [dict size $created_insts]}] [llength $removed_cells] $moved \
    [expr {$displacement / double($dbu)}]]
  if {[llength $added] + $moved > $change_limit} {
    utl::error FLW 83 "[llength $added] cells added and $moved moved, over the $change_limit an ECO may change"
  }
  set file [open $out_dir/reports/cells.txt w]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added] {
    lassign [inst_center $inst] x y
    puts $file [format "added   %-40s %-20s (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach name $removed_cells {
    puts $file "removed $name"
  }
  close $file
}

proc record_base_places {} {
  global block base_insts base_places
  set base_places {}
  foreach inst [$block getInsts] {
    if {[dict exists $base_insts [$inst getName]]} {
      dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
}

# incremental route
# The wires of the given nets are removed, and global_route -end_incremental
# and detailed_route route them again. global_route -start_incremental must
# have been called before the edits.
proc reroute {names drc_report} {
  global block out_dir route_end_iteration
  set rerouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  global_route -end_incremental -congestion_report_file $out_dir/reports/congestion.rpt
  detailed_route -output_drc $out_dir/reports/$drc_report \
    -droute_end_iter $route_end_iteration -drc_report_iter_step 10 -verbose 1
  return $rerouted
}

proc antenna_nets {names} {
  global block
  set nets {}
  foreach name $names {
    if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
      lappend nets $name
    }
  }
  return $nets
}

# signal nets of the whole block that break the antenna rule
proc block_antenna_nets {} {
  global block
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[check_antennas -net [$net getName]] > 0} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# the changed nets that break the rule, and every base net that breaks it now
# but did not in the base (base_antenna_nets, read before the change): the
# incremental router also reroutes base nets beside the change
proc change_antenna_nets {names} {
  global base_antenna_nets
  set nets [antenna_nets $names]
  foreach name [block_antenna_nets] {
    if {[lsearch -exact $base_antenna_nets $name] < 0 && [lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  return $nets
}

# antennas on the changed nets
# repair_antennas works on every net, and on a base that is not clean it adds
# diodes far beyond the change. A changed net, or a base net that the
# incremental route left breaking the rule, gets a diode beside each of its
# loads instead, and is routed again. The router can reroute other nets on
# the way, so the whole block is checked again after each round.
proc repair_change_antennas {names diode_master stage} {
  global block db antenna_route_rounds
  for {set round 1} {$round <= $antenna_route_rounds} {incr round} {
    set nets [change_antenna_nets $names]
    note "$stage, antenna round $round: changed or rerouted nets that break the rule: [llength $nets] ([join $nets {, }])"
    if {[llength $nets] == 0} {
      return
    }
    global_route -start_incremental
    set placed {}
    foreach name $nets {
      set net [$block findNet $name]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set diode [odb::dbInst_create $block [$db findMaster $diode_master] [new_diode_name]]
        [$diode findITerm A] connect $net
        lassign [inst_center [$iterm getInst]] x y
        $diode setLocation $x $y
        lappend placed $diode
      }
    }
    set locked [lock_placed]
    unlock $placed
    detailed_placement
    unlock $locked
    global_connect
    reroute $nets drc_antennas.rpt
    note "$stage, antenna round $round: [llength $placed] diodes added"
  }
  set left [change_antenna_nets $names]
  note "$stage: changed or rerouted nets still breaking the antenna rule: [llength $left] ([join $left {, }])"
}

proc new_diode_name {} {
  global block eco_prefix
  set index 1
  while {[$block findInst ${eco_prefix}_diode_$index] ne "NULL"} {
    incr index
  }
  return ${eco_prefix}_diode_$index
}

# hold at named pins
# A pin whose hold slack at any corner is under the margin gets a delay cell
# in front of it, beside its cell, until it meets the margin or has
# max_cells of them. insert_buffer appends a number to the names it is
# given, so each new cell is found as the driver of its pin. Returns the new
# cells.
proc pin_hold_slack {pin} {
  return [get_property [sta::find_pin $pin] slack_min]
}

proc pin_setup_slack {pin} {
  return [get_property [sta::find_pin $pin] slack_max]
}

proc repair_pin_hold {pins margin delay_master max_cells} {
  global block eco_prefix
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    lassign [inst_center $inst] x y
    for {set count 0} {$count < $max_cells} {incr count} {
      set slack [pin_hold_slack $pin]
      if {$slack >= $margin} {
        break
      }
      insert_buffer -load_pins [get_pins $pin] -buffer_cell $delay_master \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${eco_prefix}_hold_ -net_name ${eco_prefix}_hold_net_
      set cell [[output_iterm [$iterm getNet]] getInst]
      lappend added $cell
      foreach cell_pin [$cell getITerms] {
        if {[$cell_pin getNet] ne "NULL"} {
          touch [$cell_pin getNet]
        }
      }
      note [format "%s: hold slack %.3f ns, %s placed in front" $pin $slack [$cell getName]]
    }
  }
  return $added
}
