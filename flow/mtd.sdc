# sign-off reads this file in mode func or shift. The flow reads it in mode
# flow, which has the functional clocks and budgets but leaves test_mode and
# scan_en free, so that placement and repair also see the shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {func shift flow}} {
    error "mtd.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
    create_clock -name clk_core -period 40.0 [get_ports clk_core]
    create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
} else {
    create_clock -name clk_core -period 10.0 [get_ports clk_core]
    create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
}
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
if {$mode eq "func"} {
    # functional operation: reset synchronizers in use
    set_case_analysis 0 [get_ports test_mode]
    # functional operation: clock gates and SRAMs under their own enables, scan muxes on functional data
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # scan shift: the reset pins reach the flops directly, past the synchronizers
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: every clock gate open, SRAMs held off, chains shifting
    set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set sample_inputs [get_ports {smp_valid smp_header smp_data*}]
set result_outputs [get_ports {res_valid res_mag* res_gate* res_bin* res_flag}]
set bus_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set reset_inputs [get_ports {rst_core_n rst_fabric_n}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $sample_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $bus_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $reset_inputs
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {test_mode scan_en scan_in*}]
set_load 0.015 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fabric_edge [at_mean_arrival clk_fabric]

if {$mode eq "shift"} {
    set sample_budget 10.0
    set scan_budget 10.0
} else {
    set sample_budget 4.0
    set scan_budget 2.5
}
set bus_budget 10.0

# samples and results
set_input_delay {*}$core_edge -max $sample_budget $sample_inputs
set_input_delay {*}$core_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_edge -max $sample_budget $result_outputs
set_output_delay {*}$core_edge -min 0.0 $result_outputs

# bus
set_input_delay {*}$fabric_edge -max $bus_budget $bus_inputs
set_input_delay {*}$fabric_edge -min 0.0 $bus_inputs
set_output_delay {*}$fabric_edge -max $bus_budget $bus_outputs
set_output_delay {*}$fabric_edge -min 0.0 $bus_outputs

# scan chains, chain 0 on clk_fabric and the rest on clk_core
set scan_fabric_input [get_ports {scan_in[0]}]
set scan_fabric_output [get_ports {scan_out[0]}]
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay {*}$fabric_edge -max $scan_budget $scan_fabric_input
set_input_delay {*}$fabric_edge -min 0.0 $scan_fabric_input
set_output_delay {*}$fabric_edge -max $scan_budget $scan_fabric_output
set_output_delay {*}$fabric_edge -min 0.0 $scan_fabric_output
set_input_delay {*}$core_edge -max $scan_budget $scan_core_inputs
set_input_delay {*}$core_edge -min 0.0 $scan_core_inputs
set_output_delay {*}$core_edge -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_edge -min 0.0 $scan_core_outputs

# in the flow scan_en is timed like a scan input from both clocks, so that the
# scan muxes and the clock gates' test pins are constrained
if {$mode eq "flow"} {
    set_input_delay {*}$core_edge -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
    set_input_delay {*}$fabric_edge -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports scan_en]
    # scan_en changes only while both clocks are stopped or slow, so hold is
    # checked within each clock alone. From one clock's edge to the other
    # clock's registers it would ask for the whole core tree latency.
    set_false_path -hold -from [get_clocks clk_fabric] -through [get_ports scan_en] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fabric]
    # The tester sets scan_en once per shift cycle of 40 ns, four functional periods,
    # so its setup is checked over four cycles and its hold at the usual edge.
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}

# resets
# both reset pins are asynchronous to either clock, and their assertion is
# bounded to one core period
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
# release is retimed by the reset synchronizers, or set by the tester in test,
# so no hold check applies
set_false_path -hold -from $reset_inputs

# bus handshake, fabric to core
set fabric_launch [get_cells {u_ahb.req_reg u_ahb.hold_*}]
# the request enters a two-flop synchronizer, and the held address, write flag
# and write data are read only once the synchronized request is seen, so one
# core period bounds them all
set_max_delay 10.0 -ignore_clock_latency -from $fabric_launch -to [get_clocks clk_core]
# asynchronous clocks: no hold check, only the bound above
set_false_path -hold -from $fabric_launch -to [get_clocks clk_core]

# bus handshake, core to fabric
set core_launch [get_cells {u_bridge.ack_reg u_bridge.core_alive_reg u_bridge.rdata_hold* u_bridge.refused_reg}]
# the acknowledge and the alive flag enter two-flop synchronizers, and the
# read data and refusal are read only once the synchronized acknowledge is
# seen, so one core period bounds them all
set_max_delay 10.0 -ignore_clock_latency -from $core_launch -to [get_clocks clk_fabric]
# asynchronous clocks: no hold check, only the bound above
set_false_path -hold -from $core_launch -to [get_clocks clk_fabric]
