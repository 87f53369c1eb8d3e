# Slack by path group before routing

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] path_group_list.tcl]

set stage    $::env(PLACE_GROUPS_STAGE)
set mode     $::env(PLACE_GROUPS_MODE)
set out_dir  $::env(PLACE_GROUPS_OUT)
set paths    [expr {[info exists ::env(PLACE_GROUPS_PATHS)] ? $::env(PLACE_GROUPS_PATHS) : 500}]
set cone_margin [expr {[info exists ::env(PLACE_GROUPS_CONE_MARGIN)] ? $::env(PLACE_GROUPS_CONE_MARGIN) : 50}]
set label    "place-groups: $stage $mode"
file mkdir $out_dir

# Check every input before the timer reads it
foreach file [list $results_dir/$stage.odb constraints/$mode.sdc] {
    if {![file readable $file]} {
        error "$label: cannot read $file"
    }
}

# Read the stage with both corners
read_db $results_dir/$stage.odb
read_corner_libraries
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constrain the mode; behind a built tree the port budgets follow the tree
set tree_built [expr {[llength [get_cells -quiet -filter "ref_name =~ BUFx16f*"]] > 0 && [string match 4_* $stage]}]
set ::clock_tree_built $tree_built
set ::SIGNOFF_MODE $mode
source /opt/signoff/sdc.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {$tree_built} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
}
estimate_parasitics -placement
source constraints/$mode.sdc
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set clock_period [get_property [get_clocks clk] period]
puts [format "%s: clk period %.1f ps, clocks %s" $label $clock_period [expr {$tree_built ? "propagated" : "ideal"}]]

# Find the macros and the collar registers
set macros [find_macros]
if {![dict size $macros]} {
    error "$label: the database holds no macro"
}
set collar_pins [lmap pin [core_pins [all_registers -data_pins]] {
    if {![string match u_*_mem_*.u_collar.* [get_full_name [$pin instance]]]} continue
    set pin
}]
set groups [path_groups]
lappend groups bist_collars [list -to $collar_pins]

# Locate a pin in microns
proc pin_x {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    } else {
        set box [$iterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}

# Threshold flavour of a cell, or the macro's name
proc flavor_of {inst} {
    set master [get_property $inst ref_name]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} {
        return $flavor
    }
    return $master
}

# Describe a path stage by stage: cells, flavours, cell and wire delay, span and extent along the strip
proc describe_path {end} {
    set points [get_property $end points]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set flavors {}
    set xs {}
    set length 0.0
    set previous_at {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        set pin [$point pin]
        set at [pin_x $pin]
        lappend xs [lindex $at 0]
        if {$index > 0} {
            set previous [lindex $points $index-1]
            set delay [expr {([$point arrival] - [$previous arrival]) * 1e12}]
            set instance [$pin instance]
            if {$instance ne "NULL" && $instance eq [[$previous pin] instance]} {
                incr cells
                set cell_delay [expr {$cell_delay + $delay}]
                dict incr flavors [flavor_of $instance]
            } else {
                set wire_delay [expr {$wire_delay + $delay}]
                set length [expr {$length + abs([lindex $at 0] - [lindex $previous_at 0]) + abs([lindex $at 1] - [lindex $previous_at 1])}]
            }
        }
        set previous_at $at
    }
    set mix [join [lmap {flavor count} $flavors { list $flavor $count }] " "]
    format "%d cells (%s), cells %.1f ps, wires %.1f ps over %.0f um, x %.0f to %.0f um" \
        $cells $mix $cell_delay $wire_delay $length [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

# Query each group at both corners, keeping on after a failed one so that all are listed
set table [open $out_dir/${stage}_$mode.tsv w]
set failed {}
foreach {side corner} {max slow min fast} {
    set report $out_dir/${stage}_${mode}_$side.rpt
    file delete $report
    foreach {group options} $groups {
        if {[catch { worst_end $side [concat $options [list -corner $corner]] } end]} {
            puts "$label: $group query failed: $end"
            lappend failed $group
            continue
        }
        if {$end eq ""} {
            puts $table [join [list $group $side none] \t]
            puts [format "%s: %-4s %-16s none" $label $side $group]
            continue
        }
        set slack [seconds_to_ps [$end slack]]
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set path [describe_path $end]
        puts $table [join [list $group $side $slack [end_kind $end] $start $finish $path] \t]
        puts [format "%s: %-4s %-16s %9s ps  %-10s %s to %s" $label $side $group $slack [end_kind $end] $start $finish]
        if {$side eq "max"} {
            puts "$label:      $path"
            set file [open $report a]
            puts $file "Group $group\n"
            close $file
            report_checks -path_delay $side -corner $corner -group_path_count 1 {*}$options \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        }
    }
    puts [format "%s: worst %s slack at %s %.1f ps, total %.1f ps" $label $side $corner \
        [expr {[worst_slack -$side -corner $corner]}] [expr {[total_negative_slack -$side -corner $corner]}]]
}

# Count the flavours on the worst setup paths, one path an endpoint, within the cone margin of failing
set flavors {}
set ends 0
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count $paths -endpoint_path_count 1 -slack_max $cone_margin] {
    incr ends
    set seen {}
    foreach point [get_property $end points] {
        set instance [[$point pin] instance]
        if {$instance eq "NULL" || [get_property $instance ref_name] eq $design || [dict exists $seen [get_full_name $instance]]} continue
        dict set seen [get_full_name $instance] 1
        dict incr flavors [flavor_of $instance]
    }
}
set total [tcl::mathop::+ 0 {*}[dict values $flavors]]
foreach flavor [lsort [dict keys $flavors]] {
    set count [dict get $flavors $flavor]
    puts $table [join [list flavor $flavor $count [format %.1f [expr {100.0 * $count / $total}]]] \t]
    puts [format "%s: worst %d setup paths within %s ps: %-16s %5d cells, %.1f%%" $label $ends $cone_margin $flavor $count [expr {100.0 * $count / $total}]]
}

# Count the flavours of all cells
set all {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor] && ![string match TAPCELL* $master]} {
        dict incr all $flavor
    }
}
set cells [tcl::mathop::+ 0 {*}[dict values $all]]
foreach flavor [lsort [dict keys $all]] {
    set count [dict get $all $flavor]
    puts $table [join [list cells $flavor $count [format %.2f [expr {100.0 * $count / $cells}]]] \t]
    puts [format "%s: cells %-3s %6d, %.2f%%" $label $flavor $count [expr {100.0 * $count / $cells}]]
}
close $table

if {[llength $failed]} {
    error "$label: [llength $failed] group queries failed: $failed"
}
puts "$label: PASS, tables in $out_dir"
