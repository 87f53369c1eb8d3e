# Worst slack by path group

source [file join [file dirname [info script]] .. flow settings.tcl]
package require json

set signoff_dir $::env(PATH_GROUPS_SIGNOFF)
set mode        $::env(PATH_GROUPS_MODE)
set corner      $::env(PATH_GROUPS_CORNER)
set spef        $::env(PATH_GROUPS_SPEF)
set out_file    $::env(PATH_GROUPS_OUT)
set root        [pwd]
set label       "path-groups: $mode $corner"

# Setup is judged at the slow corner, hold at the fast one.
set sides {SS max FF min}
if {![dict exists $sides $corner]} {
    error "$label: no corner $corner, expected SS or FF"
}
set side [dict get $sides $corner]
set libs [dict get {SS slow_libs FF fast_libs} $corner]

# Check every input before the timer reads it
set inputs [list $signoff_dir/layout/final.odb $spef constraints/$mode.sdc $signoff_dir/report.json]
foreach file $inputs {
    if {![file readable $file]} {
        error "$label: cannot read $file"
    }
}

# Read the corner's libraries, taking the sign-off's own copy of any library it rewrote
puts "$label: reading libraries"
suppress_message STA 1212
foreach lib [concat [set $libs] $macro_libs] {
    set copy $signoff_dir/liberty[file normalize $lib]
    if {[file exists $copy]} {
        set lib $copy
    }
    if {![file readable $lib]} {
        error "$label: cannot read $lib"
    }
    read_liberty $lib
}

# Read the sign-off database and its extraction
puts "$label: reading $signoff_dir/layout/final.odb and $spef"
read_db $signoff_dir/layout/final.odb
read_spef $spef

# Constrain the mode against the built trees
# The port budgets count from the mean clock arrival at the registers, which the sign-off's SDC procedures
# measure on the extracted wires, so the parasitics come before the SDC.
puts "$label: reading constraints/$mode.sdc"
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow FF fast} $corner] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
source constraints/$mode.sdc
cd $root
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the extraction again, since the timer keeps the reduced nets that the SDC's arrival queries made
# before set_load reached them.
read_spef $spef

# Find the macros and sort the register pins by clock
source [file join [file dirname [info script]] path_group_list.tcl]
set macros [find_macros]
if {![dict size $macros]} {
    error "$label: the database holds no macro"
}
set clock_names_here [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clock_names_here {
    set launch($clock)  [core_pins [all_registers -clock $clock -clock_pins]]
    set capture($clock) [core_pins [all_registers -clock $clock -data_pins]]
}
puts "$label: [dict size $macros] macros, [llength [macro_pins [all_registers -data_pins]]] macro data pins"
set groups [path_groups]

# Query each group, keeping on after a failed one so that all are listed
set out [open $out_file w]
set failed {}
set found {}
foreach {group options} $groups {
    if {[catch { worst_end $side $options } end]} {
        puts "$label: $group query failed: $end"
        lappend failed $group
        continue
    }
    if {$end eq ""} {
        puts $out [join [list group $group $side none] \t]
        puts [format "%s: %-20s none" $label $group]
        continue
    }
    dict set found $group 1
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $out [join [list group $group $side [seconds_to_ps [$end slack]] [end_kind $end] $start $finish] \t]
    puts [format "%s: %-20s %9s ps  %-10s %s to %s" $label $group [seconds_to_ps [$end slack]] [end_kind $end] $start $finish]
}

# Compare the worst of all paths with the sign-off's figure
set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
set figure [dict get {max setup min hold} $side]_slack_${mode}_${corner}_ns
set json [open $signoff_dir/report.json]
set figures [dict get [json::json2dict [read $json]] figures]
close $json
if {![dict exists $figures $figure]} {
    close $out
    error "$label: $signoff_dir/report.json has no figure $figure"
}
set reference [expr {[dict get $figures $figure] * 1e3}]
set difference [expr {$worst - $reference}]
puts $out [join [list worst all $side [format %.2f $worst] [format %.2f $reference] [format %.3f $difference]] \t]
puts [format "%s: worst %s slack %.2f ps, sign-off %.2f ps, difference %.3f ps" $label $side $worst $reference $difference]

# Locate a pin in microns
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
        set box [[sta::sta_to_db_port $pin] getBBox]
    } else {
        set box [$iterm getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / (2.0 * $::dbu)}] [expr {([$box yMin] + [$box yMax]) / (2.0 * $::dbu)}]
}
proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# Break down the worst core register path of the functional mode at the slow corner
# The path is found again, since each query frees the paths of the one before.
if {$mode eq "func" && $corner eq "SS" && [dict exists $found clk_registers]} {
    set end [worst_end max [dict get $groups clk_registers]]
    set slack [seconds_to_ps [$end slack]]
    set points [get_property $end points]
    set cells 0
    set cell_delay 0.0
    set wire_delay 0.0
    set wires {}
    for {set index 1} {$index < [llength $points]} {incr index} {
        set previous [lindex $points $index-1]
        set point [lindex $points $index]
        set delay [expr {([$point arrival] - [$previous arrival]) * 1e12}]
        if {[[$previous pin] instance] eq [[$point pin] instance]} {
            incr cells
            set cell_delay [expr {$cell_delay + $delay}]
        } else {
            set wire_delay [expr {$wire_delay + $delay}]
            set length [distance [pin_location [$previous pin]] [pin_location [$point pin]]]
            lappend wires [list $delay $length [get_full_name [$previous pin]] [get_full_name [$point pin]]]
        }
    }
    set first_arrival [expr {[[lindex $points 0] arrival] * 1e12}]
    set start_name [get_full_name [[lindex $points 0] pin]]
    set end_name [get_full_name [[lindex $points end] pin]]
    set start_at [pin_location [[lindex $points 0] pin]]
    set end_at [pin_location [[lindex $points end] pin]]

    # Take the clock latencies at both registers from the timer's structured report
    set json_file [file rootname $out_file].json
    # Keep the warning on clocks without a common period out of the file, which it would make unreadable
    suppress_message STA 1010
    report_checks -path_delay max -from $launch(clk) -to $capture(clk) -format json > $json_file
    unsuppress_message STA 1010
    set json [open $json_file]
    set check [lindex [dict get [json::json2dict [read $json]] checks] 0]
    close $json
    if {[dict get $check endpoint] ne $end_name} {
        error "$label: the structured report ends at [dict get $check endpoint], not at $end_name"
    }
    set launch_latency [expr {[dict get [lindex [dict get $check source_clock_path] end] arrival] * 1e12}]
    set capture_latency [expr {[dict get [lindex [dict get $check target_clock_path] end] arrival] * 1e12}]
    set pessimism [expr {[dict get $check crpr] * 1e12}]
    set clock_to_output [expr {$first_arrival - $launch_latency}]
    set breakdown [list \
        start $start_name end $end_name slack $slack \
        clock_to_output [format %.2f $clock_to_output] cells $cells cell_delay [format %.2f $cell_delay] wire_delay [format %.2f $wire_delay] \
        launch_latency [format %.2f $launch_latency] capture_latency [format %.2f $capture_latency] \
        skew [format %.2f [expr {$launch_latency - $capture_latency}]] reconvergence [format %.2f $pessimism] \
        span_um [format %.1f [distance $start_at $end_at]] start_at $start_at end_at $end_at]
    foreach {key value} $breakdown {
        puts $out [join [list path $key $value] \t]
        puts "$label: worst clk register path $key $value"
    }
    foreach wire [lrange [lsort -real -decreasing -index 0 $wires] 0 4] {
        lassign $wire delay length from to
        puts $out [join [list wire [format %.2f $delay] [format %.1f $length] $from $to] \t]
        puts [format "%s: worst clk register path wire %.2f ps over %.1f um, %s to %s" $label $delay $length $from $to]
    }
    report_checks -path_delay max -from $launch(clk) -to $capture(clk) -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > [file rootname $out_file].rpt
}
close $out

# Fail on a failed query or a worst slack that differs from the sign-off's
if {[llength $failed]} {
    error "$label: [llength $failed] group queries failed: $failed"
}
if {abs($difference) > 0.5} {
    error [format "%s: worst %s slack %.2f ps differs from sign-off's %.2f ps by more than 0.5 ps" \
        $label $side $worst $reference]
}
puts "$label: PASS, worst slack within 0.5 ps of the sign-off's"
