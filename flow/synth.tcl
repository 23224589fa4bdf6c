yosys -import
package require json

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

set file [open design.json]
set design [json::json2dict [read $file]]
close $file
set top [dict get $design top]

set out build/mtd/synth
if {[info exists ::env(SYNTH_OUT)]} {
    set out $::env(SYNTH_OUT)
}
file mkdir $out

# kit views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
foreach macro [dict get $design macros] {
    lappend macro_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_liberty -lib $cell_lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}

# sources
set sources [dict get $design files]

# trial runs override the lane count in a copy of the package
if {[info exists ::env(LANES)]} {
    set file [open rtl/mtd_pkg.sv]
    set package [read $file]
    close $file
    if {![regsub {localparam int LANES = \d+;} $package "localparam int LANES = $::env(LANES);" package]} {
        error "no LANES parameter in rtl/mtd_pkg.sv"
    }
    set file [open $out/mtd_pkg.sv w]
    puts -nonewline $file $package
    close $file
    set index [lsearch -exact $sources rtl/mtd_pkg.sv]
    set sources [lreplace $sources $index $index $out/mtd_pkg.sv]
}

read_slang --top $top --ignore-assertions {*}$sources
hierarchy -check -top $top

# generic synthesis
# state machines keep their written encoding, so that the netlist's registers
# are the RTL's one for one
synth -top $top -nofsm -noabc

# register names
# each flop is named after its output net while that net still carries its
# path in the RTL (u_ahb.req_reg). opt -purge keeps one name per net, often the
# top level's, so it must come after.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# cells that mapping must not use
set dont_use {
    sg13g2_IOPad*
    sg13g2_dlygate*
    sg13g2_lgcp*
    sg13g2_slgcp*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_decap*
    sg13g2_fill*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_sdf*
    sg13g2_dfrbp_*
}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# flip-flops
# sg13g2_dfrbpq_1 is the only flop left, since scan_replace swaps it for
# sg13g2_sdfrbpq_1. A register without reset gets RESET_B tied high.
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# logic, for the 10 ns core period at the slow corner
set abc_constraints [open $out/abc.constr w]
puts $abc_constraints "set_driving_cell sg13g2_buf_2"
puts $abc_constraints "set_load 5"
close $abc_constraints
# ABC hangs when its temporary folder has a long path
set ::env(TMPDIR) /tmp
abc -D 10000 -liberty $cell_lib -constr $out/abc.constr {*}$dont_use_args

# ABC's buffers are taken out again, because placement buffers every net for
# its real load
set unbuffer [open $out/unbuffer.v w]
puts $unbuffer {(* techmap_celltype = "sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" *)}
puts $unbuffer {module unbuffer (input A, output X);}
puts $unbuffer {  assign X = A;}
puts $unbuffer {endmodule}
close $unbuffer
techmap -map $out/unbuffer.v t:sg13g2_buf_*

# constants and port connections
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# reports and netlist
tee -o $out/check.txt check -assert
set stat_libs [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend stat_libs -liberty $lib
}
tee -o $out/stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/mtd.v
