# estimated parasitics at each corner, fitted to the extraction of a routed mtd
# layers: extracted resistance and capacitance per micron of routed wire
# wires: the placement estimate's capacitance matched to the extraction net by
# net, so they carry the detour of the routes and the vias of long nets
# kohm and pF per micron, kohm per cut
set rc_layers {
  Metal1 6.875E-04 1.322E-04
  Metal2 4.400E-04 1.322E-04
  Metal3 4.400E-04 1.647E-04
  Metal4 4.400E-04 1.291E-04
  Metal5 4.400E-04 1.854E-04
}
set rc_signal {1.346E-03 1.692E-04}
set rc_clock {2.002E-03 1.496E-04}

foreach corner $corners {
  set scale [dict get $rc_corner_scale $corner]
  foreach {layer resistance capacitance} $rc_layers {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {via ohms} $via_resistance {
    if {$via ne "Cont"} {
      set_layer_rc -corner $corner -via $via -resistance [expr {$ohms / 1000.0}]
    }
  }
  set_wire_rc -corner $corner -signal -resistance [lindex $rc_signal 0] -capacitance [expr {[lindex $rc_signal 1] * $scale}]
  set_wire_rc -corner $corner -clock -resistance [lindex $rc_clock 0] -capacitance [expr {[lindex $rc_clock 1] * $scale}]
}
