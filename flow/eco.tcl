# Metal-only ECO on a routed database

source [file join [file dirname [info script]] common.tcl]

set start_db  $::env(ECO_START)
set edit      $::env(ECO_EDIT)
set final_dir $results_dir/final
file mkdir $final_dir $reports_dir

set stage_start [clock seconds]
proc step_done {name} {
    set now [clock seconds]
    puts [format "eco: %s done in %d s" $name [expr {$now - $::stage_start}]]
    set ::stage_start $now
}

read_db $start_db
read_corner_libraries
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
puts "eco: start $start_db, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

# Write the start as DEF for the frozen check, where the start has none of its own
if {[info exists ::env(ECO_START_DEF)]} {
    write_def $::env(ECO_START_DEF)
}
step_done "read"

# Time the start on the sign-off's parasitics
proc report_slack {when} {
    foreach corner {slow fast} {
        report_checks -path_delay max -scene $corner -group_path_count 10 -sort_by_slack -format end \
            > $::reports_dir/${when}_setup_ends_$corner.rpt
        report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack -format end \
            > $::reports_dir/${when}_hold_ends_$corner.rpt
        puts [format "eco: %s, %s corner, worst setup slack %.1f ps, total %.1f ps, worst hold slack %.1f ps, total %.1f ps" \
            $when $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
}
foreach {corner variable} {slow ECO_SPEF_SLOW fast ECO_SPEF_FAST} {
    read_spef -corner $corner $::env($variable)
}
report_slack before
step_done "timing before"

# Move an instance pin to another net, or off every net, and note the nets to reroute
# Spare cells and tie pairs are dont_touch, so the mark is lifted for the move and set again after it.
proc eco_connect {inst_name pin_name net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "eco: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "eco: $inst_name has no pin $pin_name" }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_name "no net"
    if {$old ne "NULL"} {
        set old_name [$old getName]
        lappend ::eco_nets $old
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net_name eq ""} {
        puts "eco: $inst_name/$pin_name taken off $old_name"
    } else {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
        lappend ::eco_nets $net
        puts "eco: $inst_name/$pin_name moved from $old_name to $net_name"
    }
    $inst setDoNotTouch $held
}

# Apply the edit inside an incremental routing session
set eco_nets {}
set eco_cells {}
proc cell_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}
set cells_before [cell_table]
global_route -start_incremental
source $edit
set eco_nets [lsort -unique $eco_nets]
puts "eco: edit $edit touched [llength $eco_nets] nets and added [llength $eco_cells] cells"
step_done "edit"

# Place added cells with every other cell locked, and fill the rows again
# The fill comes out only when a cell is added, because a metal-only change keeps every base layer as it is.
if {[llength $eco_cells]} {
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getName] in $eco_cells || [$inst getPlacementStatus] in {LOCKED FIRM COVER}} continue
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    foreach name $eco_cells {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts [format "eco: %s placed at (%.3f, %.3f)" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}

# Reroute the touched nets from scratch
foreach net $eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
step_done "global route"

# Route in detail
# A routed block can stop with DRT-1231, a pin with no access point, on nets that the edit did not touch. Their wires
# are destroyed too and the route is run once more.
proc route_in_detail {} {
    tee -variable ::eco_log [list detailed_route -output_drc $::reports_dir/eco_drc.rpt \
        -droute_end_iter $::detail_route_end_iteration]
}
if {[catch route_in_detail message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set stuck {}
    foreach word [regexp -all -inline {[^\s,:;()'"]+} $message] {
        set net [$block findNet $word]
        if {$net ne "NULL"} { lappend stuck $net }
    }
    if {![llength $stuck]} { error "eco: DRT-1231 names no net of the block: $message" }
    puts "eco: DRT-1231 on [llength $stuck] nets, their wires destroyed and the route run again"
    foreach net [lsort -unique $stuck] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    route_in_detail
}
set counts [regexp -all -inline {Number of violations = (\d+)} $eco_log]
set markers [expr {[llength $counts] ? [lindex $counts end 1] : 0}]
if {$markers > 0} { error "eco: $markers router violations, see $reports_dir/eco_drc.rpt" }
step_done "detailed route"

# Fill and connect the supplies
filler_placement $filler_cells
global_connect
check_placement
step_done "fill"

# Count the instances that the edit added, removed, resized or moved
set cells_after [cell_table]
set added 0
set changed 0
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[dict get $cells_before $name] ne $cell} {
        incr changed
    }
}
set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
puts "eco: $added instances added, $removed removed, $changed resized or moved, [llength $eco_nets] nets rerouted"

# Write the layout before extraction, which drops the router's patches from the database
save_stage 6_final
write_def $final_dir/$design.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $final_dir/$design.v
puts "eco: $final_dir/$design.def and $design.v"
step_done "write"

# Extract and time the changed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/$design.spef
}
report_slack after
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/after_limits.rpt
puts "eco: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] load and\
    [sta::max_fanout_violation_count] fanout violations"
step_done "timing after"
