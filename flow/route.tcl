# Routing

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/4_1_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer on each port that still meets logic directly
# Ports that the repairs left with a lone buffer, inverter or delay cell keep it, since a buffer on every port
# crowds the edges. These and the new buffers are kept from later repairs, which would otherwise take them out
# again: the grade's rst_n lost its lone buffer so in run 64.
# An input whose lone cell lies farther than port_cell_reach from the pin gets a buffer at the pin as well, since a
# timing view lumps the pin's wire into one capacitance: req_data[194]'s hold buffer 85 um away read 30.6 ps off the
# flat block in the 850 MHz part's views, and the gap grew with that wire in both parts (run 64).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $port_buffer]
set dbu [$block getDbUnitsPerMicron]
proc is_buffer {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}
proc pin_distance {bterm iterm} {
    set pin [$bterm getBBox]
    lassign [[$iterm getInst] getLocation] x y
    expr {(abs($x - [$pin xMin]) + abs($y - [$pin yMin])) / double($::dbu)}
}
set buffered 0
set far 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_names} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set lone ""
    if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
        set lone [[lindex $iterms 0] getInst]
        if {!$input || [pin_distance $bterm [lindex $iterms 0]] <= $port_cell_reach} {
            $lone setDoNotTouch 1
            continue
        }
        # A mark of an earlier stage is lifted for the move and set again after it
        $lone setDoNotTouch 0
        incr far
    }

    set name "port_buffer_[incr buffered]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set inner [odb::dbNet_create $block ${name}_net]
    if {$input} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    } else {
        # Move the driver side, so that the port keeps the net of its own name
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    if {$lone ne ""} { $lone setDoNotTouch 1 }
}
global_connect
detailed_placement
puts "route: $buffered ports buffered, $far of them inputs whose lone cell lay over $port_cell_reach um from the pin"

# Keep signal wires out of the die margins on the listed layers
# Below the macro row the margin is the only M1 to M4 way past the macros' obstruction, and nets that straddle a macro
# crowd its M2 there; blocked, they cross the macros on M6.
set core [$block getCoreArea]
set die [$block getDieArea]
foreach layer_name $route_margin_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$core yMin]
    odb::dbObstruction_create $block $layer [$die xMin] [$core yMax] [$die xMax] [$die yMax]
}
if {[llength $route_margin_layers]} {
    puts "route: signal wires kept out of the south and north die margins on [join $route_margin_layers {, }]"
}

# Leave room on the lower layers, where the cell pins crowd the tracks
foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the gcell grid and print the congestion summary, keeping a result with overflow so that it can be read
proc route_globally {} {
    tee -variable route_log [list global_route -allow_congestion -verbose \
        -congestion_iterations $::route_congestion_iterations \
        -congestion_report_file $::reports_dir/global_route_congestion.rpt]
    foreach line [regexp -all -inline -line {^(?:Layer|-{5,}|M\d|Total)\s.*$} $route_log] {
        puts "route: $line"
    }
    if {![regexp -line {^Total\s.*/\s*(\d+)\s*$} $route_log -> overflow]} {
        error "route: no total overflow in the global route report"
    }
    return $overflow
}

# Stop before detailed routing on overflow
proc check_overflow {overflow} {
    if {$overflow > 0} {
        save_stage 5_1_global_route
        error "route: global route has $overflow overflows, see $::reports_dir/global_route_congestion.rpt"
    }
    puts "route: global route has no overflow"
}

# Route first and read the congestion, leaving the overflow to the repair rounds and the later route
puts "route: first global route has [route_globally] overflows"

# Time the first global routes
estimate_parasitics -global_routing
puts [format "route: global routes, worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] [worst_slack -min]]

# Repair timing on the global routes and route the changes again, returning the overflow that the changes left
proc repair_round {round margin} {
    global_route -start_incremental
    repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
    repair_timing -setup -setup_margin $margin
    unset_dont_use $::hold_delay_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $::hold_delay_cells
    detailed_placement
    check_placement
    tee -variable route_log {global_route -end_incremental}
    set overflow 0
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $route_log -> edges tracks]} {
        set overflow $tracks
    }
    estimate_parasitics -global_routing
    puts [format "route: repair round %d, worst setup slack %.1f ps, worst hold slack %.1f ps, overflow %d" \
        $round [worst_slack -max] [worst_slack -min] $overflow]
    return $overflow
}

# Repair with a wide setup margin first, since long nets take other ways when they are routed again. Then route
# everything again and make a last repair, whose routes the detailed router follows.
set round 0
foreach margin [lrange $route_setup_margins 0 end-1] {
    repair_round [incr round] $margin
}
check_overflow [route_globally]
check_overflow [repair_round [incr round] [lindex $route_setup_margins end]]
foreach corner {slow fast} {
    puts [format "route: final global routes, %s corner, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
        $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports_dir/global_route_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports_dir/global_route_hold_ends.rpt

# Check antennas on the global routes
# The kit's technology LEF holds no antenna rule, so this finds nothing unless the rules change.
set antennas [check_antennas -report_file $reports_dir/global_route_antennas.rpt]
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas]
}
puts "route: $antennas antenna violations on the global routes"
save_stage 5_1_global_route

# Route in detail
tee -variable route_log [list detailed_route -output_drc $reports_dir/route_drc.rpt \
    -droute_end_iter $detail_route_end_iteration -verbose 1]

# Fill the rows and join the fill to the supplies
filler_placement $filler_cells
check_supplies
check_placement

# Count what the router and the antenna check leave, from the router's last count
set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
if {![llength $counts]} {
    error "route: the router reported no count of violations"
}
set markers [lindex $counts end]
set antennas [check_antennas -report_file $reports_dir/route_antennas.rpt]
puts "route: $markers router violations, $antennas antenna violations"

# Time the routes as estimated from the global routes
estimate_parasitics -global_routing
foreach corner {slow fast} {
    puts [format "route: %s corner, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
        $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
report_design_area

save_stage 5_2_route
if {$markers > 0 || $antennas > 0} {
    error "route: $markers router violations and $antennas antenna violations left, see $reports_dir/route_drc.rpt"
}
