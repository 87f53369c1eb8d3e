# Path groups of the slice

# Find the macros and sort the register pins by clock
proc find_macros {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] 1
        }
    }
    return $macros
}
proc on_macro {pin} {
    dict exists $::macros [get_full_name [$pin instance]]
}
proc core_pins {pins} {
    lmap pin $pins { if {[on_macro $pin]} continue; set pin }
}
proc macro_pins {pins} {
    lmap pin $pins { if {![on_macro $pin]} continue; set pin }
}

# Name each group by what its paths start or end on
proc path_groups {} {
    set clock_names [lmap clock [all_clocks] { get_name $clock }]
    set groups {}
    foreach clock {clk ring_clk tck} {
        if {$clock in $clock_names} {
            set launch [core_pins [all_registers -clock $clock -clock_pins]]
            set capture [core_pins [all_registers -clock $clock -data_pins]]
            lappend groups ${clock}_registers [list -from $launch -to $capture]
        }
    }
    lappend groups \
        macro_in       [list -to [macro_pins [all_registers -data_pins]]] \
        macro_out      [list -from [macro_pins [all_registers -clock_pins]]] \
        request_in     [list -from [get_ports {req_valid req_data[*]}]] \
        request_out    [list -to [get_ports req_ready]] \
        response_in    [list -from [get_ports rsp_ready]] \
        response_out   [list -to [get_ports {rsp_valid rsp_data[*]}]] \
        ring_in        [list -from [get_ports {ring_in_valid ring_in_data[*]}]] \
        ring_out       [list -to [get_ports {ring_out_valid ring_out_data[*]}]] \
        tap_in         [list -from [get_ports {tms tdi trst_n}]] \
        tap_out        [list -to [get_ports tdo]] \
        scan_in        [list -from [get_ports {scan_in[*] scan_en scan_mode}]] \
        scan_out       [list -to [get_ports {scan_out[*]}]] \
        reset_in       [list -from [get_ports {rst_n ring_rst_n}]]
    foreach {from to} {clk ring_clk ring_clk clk clk tck tck clk tck ring_clk} {
        lappend groups ${from}_to_$to [list -from [get_clocks $from] -to [get_clocks $to]]
    }
    return $groups
}

proc seconds_to_ps {value} { format %.2f [expr {$value * 1e12}] }

proc end_kind {end} {
    if {[$end is_path_delay]} { return max_delay }
    if {[$end is_output_delay]} { return output }
    if {[$end is_gated_clock]} { return clock_gate }
    return [$end check_role]
}

proc worst_end {side options} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$options] {
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    return $worst
}
