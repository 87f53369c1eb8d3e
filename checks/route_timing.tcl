# Worst slack by path group on the global routes

source [file join [file dirname [info script]] .. flow common.tcl]

set design_file $::env(ROUTE_TIMING_DESIGN)
set out_file    $::env(ROUTE_TIMING_OUT)
set label       "route-timing"

# Read the layout and both corners
if {![file readable $design_file]} {
    error "$label: cannot read $design_file"
}
puts "$label: reading $design_file"
read_db $design_file
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route again, since the database keeps no routes, and time on the routes
puts "$label: global route"
global_route -allow_congestion -congestion_iterations $route_congestion_iterations
estimate_parasitics -global_routing

# Find the macros and sort the register pins by clock
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] 1
    }
}
if {![dict size $macros]} {
    error "$label: the database holds no macro"
}
proc on_macro {pin} {
    dict exists $::macros [get_full_name [$pin instance]]
}
set clocks_here [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks_here {
    set launch($clock)  [lmap pin [all_registers -clock $clock -clock_pins] { if {[on_macro $pin]} continue; set pin }]
    set capture($clock) [lmap pin [all_registers -clock $clock -data_pins] { if {[on_macro $pin]} continue; set pin }]
}
set macro_inputs [lmap pin [all_registers -data_pins] { if {![on_macro $pin]} continue; set pin }]
set macro_clocks [lmap pin [all_registers -clock_pins] { if {![on_macro $pin]} continue; set pin }]

# Name each group by what its paths start or end on
set groups {}
foreach clock {clk ring_clk tck} {
    if {$clock in $clocks_here} {
        lappend groups ${clock}_registers [list -from $launch($clock) -to $capture($clock)]
    }
}
lappend groups \
    macro_in     [list -to $macro_inputs] \
    macro_out    [list -from $macro_clocks] \
    request_in   [list -from [get_ports {req_valid req_data[*]}]] \
    request_out  [list -to [get_ports req_ready]] \
    response_in  [list -from [get_ports rsp_ready]] \
    response_out [list -to [get_ports {rsp_valid rsp_data[*]}]] \
    ring_in      [list -from [get_ports {ring_in_valid ring_in_data[*]}]] \
    ring_out     [list -to [get_ports {ring_out_valid ring_out_data[*]}]] \
    tap_in       [list -from [get_ports {tms tdi trst_n}]] \
    tap_out      [list -to [get_ports tdo]]

# Write the worst setup path at the slow corner and hold path at the fast corner of each group
set out [open $out_file w]
puts $out [join {group setup_slow_ps setup_start setup_end hold_fast_ps} \t]
foreach {group options} $groups {
    set row [list $group]
    foreach {side corner} {max slow min fast} {
        set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$options]
        set worst {}
        foreach end $ends {
            if {$worst eq "" || [$end slack] < [$worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            lappend row none
            if {$side eq "max"} { lappend row - - }
            continue
        }
        lappend row [format %.1f [expr {[$worst slack] * 1e12}]]
        if {$side eq "max"} {
            lappend row [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
        }
    }
    puts $out [join $row \t]
    puts [format "%s: %-14s setup %8s ps, hold %8s ps, worst setup from %s to %s" \
        $label $group [lindex $row 1] [lindex $row 4] [lindex $row 2] [lindex $row 3]]
}
close $out
puts [format "%s: worst setup %.1f ps at the slow corner, worst hold %.1f ps at the fast corner" $label \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
