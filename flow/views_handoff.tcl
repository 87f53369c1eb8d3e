# Hand-off constraints as the timer reads them

source [file join [file dirname [info script]] settings.tcl]
set handoff $::env(HANDOFF_SDC)
set netlist $::env(HANDOFF_NETLIST)
set output  $::env(HANDOFF_OUTPUT)
set held    $::env(HANDOFF_HELD)

# Read the netlist on the slow corner
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
puts "handoff: $design linked from $netlist"

# Refuse every file that the constraints would source
rename source handoff_source
proc source {args} {
    error "handoff: $::handoff sources [lindex $args end]"
}

# Read the constraints, stopping on any message of the timer
puts "handoff: reading $handoff"
sta::redirect_string_begin
set failed [catch {read_sdc $handoff} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    puts "handoff: FAIL, $handoff does not read: $message"
    exit 1
}
set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
if {[llength $messages]} {
    puts "handoff: FAIL, $handoff reads with [llength $messages] messages, such as [lindex $messages 0]"
    exit 1
}
puts "handoff: $handoff reads without a message"

# Write what the timer holds
write_sdc -no_timestamp -digits 4 $held

# List the timer's constraints as rows, one object a row
# write_sdc names each object by a get command or, in a list, by several; a command that the rows do not know
# gives an unparsed row.
set recorder [interp create]
interp eval $recorder {
    set rows {}
    foreach kind {ports clocks pins cells nets lib_cells} {
        proc get_$kind {args} "list $kind \[lindex \$args end\]"
    }
    proc names {objects} {
        if {[lindex $objects 0] in {ports clocks pins cells nets lib_cells}} {
            set objects [list $objects]
        }
        set found {}
        foreach object $objects {
            foreach name [lindex $object 1] {
                lappend found [list [lindex $object 0] $name]
            }
        }
        return $found
    }
    proc parse {arguments valued} {
        set options {}
        set words {}
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            if {$word in $valued} {
                dict set options $word [lindex $arguments [incr i]]
            } elseif {[string match -* $word] && ![string is double -strict $word]} {
                dict set options $word 1
            } else {
                lappend words $word
            }
        }
        list $options $words
    }
    proc row {args} { lappend ::rows [join $args \t] }
    proc current_design {args} {}
    proc create_clock {args} {
        lassign [parse $args {-name -period -waveform}] options words
        row clock [dict get $options -name] [dict get $options -period]
    }
    proc set_clock_uncertainty {args} {
        lassign [parse $args {}] options words
        set side [expr {[dict exists $options -setup] ? "setup" : [dict exists $options -hold] ? "hold" : "both"}]
        foreach clock [lrange $words 1 end] {
            foreach object [expr {[string match {clocks *} $clock] ? [names $clock] : [list [list clocks $clock]]}] {
                row uncertainty [lindex $object 1] $side [lindex $words 0]
            }
        }
    }
    foreach command {set_input_delay set_output_delay} direction {input output} {
        proc $command {args} [string map [list DIRECTION $direction] {
            lassign [parse $args {-clock -reference_pin}] options words
            set sides {}
            foreach side {min max} {
                if {[dict exists $options -$side]} { lappend sides $side }
            }
            if {![llength $sides]} { set sides {min max} }
            set clock [lindex [names [dict get $options -clock]] 0 1]
            set reference -
            if {[dict exists $options -reference_pin]} {
                set reference [lindex [names [dict get $options -reference_pin]] 0 1]
            }
            set flags [lsort [dict keys [dict remove $options -clock -reference_pin -min -max -add_delay]]]
            foreach object [names [lindex $words 1]] {
                foreach side $sides {
                    row delay DIRECTION [lindex $object 1] $clock $side [lindex $words 0] $reference [join $flags ,]
                }
            }
        }]
    }
    proc set_max_delay {args} {
        lassign [parse $args {-from -to -through}] options words
        set ends {}
        foreach end {-from -to} {
            if {[dict exists $options $end]} {
                lappend ends [lmap object [names [dict get $options $end]] { join $object : }]
            } else {
                lappend ends -
            }
        }
        row bound {*}$ends [lindex $words 0] [expr {[dict exists $options -through] ? "through" : "-"}]
    }
    proc set_driving_cell {args} {
        lassign [parse $args {-lib_cell -pin -input_transition_rise -input_transition_fall -from_pin}] options words
        foreach object [names [lindex $words 0]] {
            row driver [lindex $object 1] [dict get $options -lib_cell]
        }
    }
    foreach command {set_case_analysis set_false_path set_load set_timing_derate} {
        proc $command {args} {}
    }
    proc unknown {args} { row unparsed [join $args " "] }
}
interp eval $recorder [list source $held]
set rows [interp eval $recorder {set rows}]
interp delete $recorder

# Add the ports and the register clock pins of each clock
foreach port [get_ports *] {
    lappend rows [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend rows [join [list register_clock_pin [get_name $clock] [get_full_name $pin]] \t]
    }
}
set file [open $output w]
puts $file [join $rows \n]
close $file
puts "handoff: [llength $rows] rows of the constraints as read in $output"
