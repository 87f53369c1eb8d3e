# Write gate case timing

set case_dir   $::env(SHIFT_GATE_CASE)
set sdc_files  $::env(SHIFT_GATE_SDC)
set expect     $::env(SHIFT_GATE_EXPECT)
set kit_dir    $::env(SHIFT_GATE_KIT)
set label      "shift-gate-case: [lindex $sdc_files end]"
set platform   /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}

proc fail {message} {
    puts "$::label: $message"
    puts "$::label: FAIL"
    exit 1
}

if {$expect ni {timed untimed}} {
    fail "expectation '$expect' is neither timed nor untimed"
}

# Read the slow corner
# Read the SEQ library from a copy without the clock gate's enable condition, as the flat views check does. The
# kit's own copy passes no rising edge through a gate whose ENA or SE is at 1, and the sign-off times those.
suppress_msg 1212
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set seq_copy [file join $kit_dir [file tail $seq_lib]]
file mkdir $kit_dir
set file [open $seq_lib]
set text [read $file]
close $file
if {![regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
    fail "$seq_lib has no clock gate enable condition to take out"
}
set file [open $seq_copy w]
puts -nonewline $file $text
close $file
puts "$label: reading $seq_copy"
read_liberty $seq_copy
foreach lib {INVBUF_RVT_SS_nldm_220122.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_verilog $case_dir/shift_gate.v
link_design shift_gate_case
foreach sdc $sdc_files {
    puts "$label: reading $sdc"
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Show the gate's constants
set values {}
foreach pin {ENA SE GCLK} {
    lappend values "$pin [sta::pin_sim_logic_value [get_pins u_write_gate/$pin]]"
}
puts "$label: gate [join $values {, }]"

# Find the flop's clock and its checks
set clocks [lmap clock [get_property [get_pins u_shadow/CLK] clocks] { get_name $clock }]
set checks {}
foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -to [get_pins u_shadow/D] -path_delay $side]
    if {[llength $ends]} {
        dict set checks $name [format %.1f [get_property [lindex $ends 0] slack]]
    }
}
if {[llength $clocks]} {
    puts "$label: flop clocked by [join $clocks { }]"
} else {
    puts "$label: flop clock pin carries no clock"
}
if {[dict size $checks]} {
    puts "$label: flop D slack: [join [lmap {name slack} $checks { string cat "$name $slack ps" }] {, }]"
} else {
    puts "$label: flop D has no setup or hold check"
}

# Judge against the expectation
set timed [expr {[llength $clocks] > 0 && [dict exists $checks setup] && [dict exists $checks hold]}]
set untimed [expr {[llength $clocks] == 0 && [dict size $checks] == 0}]
if {$expect eq "timed" && !$timed} {
    fail "flop left untimed where it should be timed"
}
if {$expect eq "untimed" && !$untimed} {
    fail "flop timed, so the timer now passes the test enable and the shift fix may go"
}
puts "$label: flop $expect as expected"
puts "$label: PASS"
