# Integration top timed with the block's views

source flow/settings.tcl
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set view      $::env(CHECK_VIEW)
set abstract  $::env(CHECK_LEF)
set block_sdc $::env(CHECK_SDC)
set flat      $::env(CHECK_FLAT)
set top_dir   $::env(CHECK_TOP_DIR)
set output    $::env(CHECK_OUTPUT)
suppress_message STA 1010

# Read the kit, the block's abstract and timing view, and the top
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $abstract
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_liberty $view
read_verilog $top_dir/integration_top.v
link_design integration_top
puts "views-check: integration_top linked with $abstract and $view"

# Record the block's constraints, replaying only what concerns its boundary
set recorder [interp create]
interp eval $recorder {
    set records {}
    proc record {args} { lappend ::records $args }
    proc get_ports {patterns} { list ports $patterns }
    proc get_pins {patterns} { list pins $patterns }
    proc get_clocks {patterns} { list clocks $patterns }
    proc all_clocks {} { list clocks * }
    proc all_inputs {} { list ports * }
    proc get_lib_cells {patterns} { list lib_cells $patterns }
    proc options {arguments} {
        set found {}
        set words {}
        for {set i 0} {$i < [llength $arguments]} {incr i} {
            set word [lindex $arguments $i]
            switch -- $word {
                -name - -period - -clock - -lib_cell - -pin - -from - -to - -through - -reference_pin {
                    incr i
                    dict set found $word [lindex $arguments $i]
                }
                default {
                    if {[string match -* $word] && ![string is double $word]} {
                        dict set found $word 1
                    } else {
                        lappend words $word
                    }
                }
            }
        }
        list $found $words
    }
    foreach command {create_clock set_clock_uncertainty set_case_analysis set_driving_cell set_load
                     set_input_delay set_output_delay set_max_delay set_false_path set_timing_derate} {
        proc $command {args} "record $command {*}\[options \$args\]"
    }
    rename source read_file
    proc source {path} { error "views-check: the hand-off constraints source $path" }
}
interp eval $recorder [list read_file $block_sdc]
set records [interp eval $recorder {set records}]
interp delete $recorder

# Match a recorded port list against a port name
proc matches {objects port} {
    lassign $objects kind patterns
    if {$kind ne "ports"} {
        return 0
    }
    foreach pattern $patterns {
        if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
            return 1
        }
    }
    return 0
}

# Read the reference arrivals, the input drivers' delays and the sides that the flat block times at each port
set reference {}
set reference_pin {}
set flat_driver {}
set flat_timed {}
set file [open $flat]
foreach line [split [read -nonewline $file] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        clock {
            dict set reference [lindex $fields 1] [list [lindex $fields 3] [lindex $fields 4]]
            dict set reference_pin [lindex $fields 1] [lindex $fields 2]
        }
        driver { dict set flat_driver [lindex $fields 1] [lrange $fields 2 5] }
        port { if {[lindex $fields 4] ne "none"} { dict set flat_timed [lindex $fields 1] [lindex $fields 3] 1 } }
    }
}
close $file

# Clocks and their uncertainty, and a check that the top drives the block as its constraints do
set carried 0
set left {}
foreach item $records {
    lassign $item command options words
    switch $command {
        create_clock {
            set port [lindex [lindex $words 0] 1]
            create_clock -name [dict get $options -name] -period [dict get $options -period] [get_ports $port]
            incr carried
        }
        set_clock_uncertainty {
            set side [expr {[dict exists $options -setup] ? "-setup" : "-hold"}]
            set_clock_uncertainty $side [lindex $words 0] [all_clocks]
            incr carried
        }
        set_driving_cell {
            set driver [dict get $options -lib_cell]
            set drivers [lsort -unique [lmap cell [get_cells {drive_* clock_drive_*}] { get_property $cell ref_name }]]
            if {$drivers ne [list $driver]} {
                error "views-check: the block's ports are driven by $driver, the top's by $drivers"
            }
            incr carried
        }
        set_load {
            set port_load [lindex $words 0]
            incr carried
        }
        set_case_analysis {
            lassign $words value objects
            # A case on the block's own pins is inside its view already
            if {[lindex $objects 0] ne "ports"} continue
            foreach pattern [lindex $objects 1] {
                set_case_analysis $value [get_pins u_block/$pattern]
            }
            incr carried
        }
        set_false_path {
            # Carry the dropped hold checks between clocks, since the top's port registers sample the same
            # asynchronous crossings and a chip's constraints must drop them too
            set from [expr {[dict exists $options -from] ? [dict get $options -from] : {}}]
            set to [expr {[dict exists $options -to] ? [dict get $options -to] : {}}]
            if {[dict exists $options -hold] && [lindex $from 0] eq "clocks" && [lindex $to 0] eq "clocks"} {
                set_false_path -hold -from [get_clocks [lindex $from 1]] -to [get_clocks [lindex $to 1]]
                incr carried
            } else {
                lappend left $command
            }
        }
        default {
            lappend left $command
        }
    }
}
set_propagated_clock [all_clocks]
set left [lsort -unique $left]
puts "views-check: $carried clock, driver, load, case and crossing hold lines taken from $block_sdc, [join $left {, }] kept at the block"

# Find the block pin of each port and its budget
proc block_pin {net} {
    foreach pin [get_pins -of_objects [get_nets $net]] {
        if {[get_full_name [$pin instance]] eq "u_block"} {
            return $pin
        }
    }
    error "views-check: net $net reaches no pin of u_block"
}
proc budget {port direction} {
    set found {}
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    foreach item $::records {
        lassign $item name options words
        if {$name eq $command && [matches [lindex $words 1] $port]} {
            set side [expr {[dict exists $options -min] ? "min" : "max"}]
            dict set found clock [dict get $options -clock]
            dict set found $side [lindex $words 0]
        } elseif {$name eq "set_max_delay" && [dict exists $options -from] && [matches [dict get $options -from] $port]} {
            dict set found unclocked [lindex $words 0]
        }
    }
    return $found
}

# Load each block pin as the block's constraints do
set file [open $top_dir/ports.tsv]
set ports [lrange [split [read -nonewline $file] \n] 1 end]
close $file
foreach line $ports {
    lassign [split $line \t] port direction clock register driver net
    if {$direction eq "input"} {
        set_load $port_load [get_nets $net]
    } else {
        set_load -subtract_pin_load $port_load [get_nets $net]
    }
}

# Fix each register's clock-to-output and checks at zero, so that its clock arrival alone sets the budget
# Give each driver an ideal input edge, as set_driving_cell does in the block's constraints.
foreach line $ports {
    lassign [split $line \t] port direction clock register driver net
    if {$direction eq "input"} {
        set_assigned_delay -cell -from [get_pins $register/CLK] -to [get_pins $register/QN] 0
        set_assigned_transition 0 [get_pins $driver/A]
    } else {
        set_assigned_check -setup -from [get_pins $register/CLK] -to [get_pins $register/D] 0
        set_assigned_check -hold -from [get_pins $register/CLK] -to [get_pins $register/D] 0
    }
}

# Move each register's clock so that its data leaves or is due where the block's budget puts it
set moved {}
set budgets {}
foreach line $ports {
    lassign [split $line \t] port direction clock register driver net
    set found [budget $port $direction]
    set clock_pin [get_pins $register/CLK]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    lassign [dict get $reference $clock] reference_early reference_late
    if {[dict exists $found clock]} {
        if {[dict get $found clock] ne $clock} {
            error "views-check: $port has a budget on [dict get $found clock], its register is on $clock"
        }
        if {$direction eq "input"} {
            set target_late [expr {$reference_late + [dict get $found max]}]
            set target_early [expr {$reference_early + [dict get $found min]}]
        } else {
            set target_early [expr {$reference_late - [dict get $found max]}]
            set target_late [expr {$reference_early - [dict get $found min]}]
        }
        dict set budgets $port "[dict get $found max] [dict get $found min]"
    } elseif {[dict exists $found unclocked] && $direction eq "input"} {
        # Launch an unclocked input at the clock edge, as the block's bound counts from it
        set target_late 0.0
        set target_early 0.0
        dict set budgets $port "unclocked [dict get $found unclocked]"
    } else {
        error "views-check: $port has no budget in $block_sdc"
    }
    set source [get_ports $clock]
    set_assigned_delay -net -max -from $source -to $clock_pin [expr {$target_late - $late}]
    set_assigned_delay -net -min -from $source -to $clock_pin [expr {$target_early - $early}]
    dict set moved $register [list [expr {$target_early}] [expr {$target_late}]]
}
puts "views-check: [dict size $moved] port registers clocked to the budgets against the flat block's reference arrivals"

# Name the register that each clock's budgets count from in the hand-off and in the flat timing
# The hand-off names the register nearest the mean at both corners and the flat timing the one nearest at its own
# corner, so the two can differ.
set handoff_pin {}
foreach item $records {
    lassign $item command options words
    if {$command in {set_input_delay set_output_delay} && [dict exists $options -clock]} {
        set pin [expr {[dict exists $options -reference_pin] ? [dict get $options -reference_pin] : "the clock edge"}]
        dict set handoff_pin [dict get $options -clock] $pin
    }
}
dict for {clock pin} $handoff_pin {
    puts "views-check: $clock budgets count from $pin in $block_sdc and from [dict get $reference_pin $clock] in $flat"
}

# Give each driver the delay and slew that it has into the routed port, and record its delay into the view's pin
# The view lumps a pin's net into one capacitance, so a driver reads slower into it than into the routed net;
# taking the routed figures compares the views' arcs alone.
proc drive_as_routed {driver port file} {
    set own {}
    foreach side {max min} {
        set times [lmap end {A Y} { get_property [get_pins $driver/$end] arrival_${side}_rise }]
        lappend own [format %.3f [expr {[lindex $times 1] - [lindex $times 0]}]]
    }
    if {![dict exists $::flat_driver $port]} {
        error "views-check: $::flat gives no driver for $port"
    }
    lassign [dict get $::flat_driver $port] delay_max delay_min slew_max slew_min
    puts $file [join [list driver $port {*}$own $delay_max $delay_min] \t]
    foreach side {max min} delay [list $delay_max $delay_min] slew [list $slew_max $slew_min] {
        if {$delay ne "none"} {
            set_assigned_delay -cell -$side -from [get_pins $driver/A] -to [get_pins $driver/Y] $delay
            set_assigned_transition -$side $slew [get_pins $driver/Y]
        } elseif {[dict exists $::flat_timed $port $side]} {
            # Stop here, since the driver would keep its own delay into the lumped pin and move that side by it
            error "views-check: $::flat times $port on the $side side but gives no driver delay for it"
        }
    }
}
set file [open $output w]
puts $file "# Generated by tests/cases/integration_top/top.tcl from $view, $abstract and $block_sdc"
foreach line $ports {
    lassign [split $line \t] port direction clock register driver net
    if {$direction eq "input"} {
        drive_as_routed $driver $port $file
    }
}
foreach cell [get_cells clock_drive_*] {
    set driver [get_full_name $cell]
    set port [string range $driver [string length clock_drive_] end]
    if {![dict exists $flat_driver $port] || "none" in [dict get $flat_driver $port]} {
        error "views-check: $flat gives no driver for the clock $port"
    }
    drive_as_routed $driver $port $file
}

# Record the worst slack through each block pin on either side
set count 0
foreach line $ports {
    lassign [split $line \t] port direction clock register driver net
    set pin [block_pin $net]
    foreach side {max min} {
        set ends [find_timing_paths -through $pin -path_delay $side]
        if {![llength $ends]} {
            puts $file [join [list port $port $direction $side none - -] \t]
            continue
        }
        set end [lindex $ends 0]
        set slack [format %.2f [expr {[$end slack] * 1e12}]]
        puts $file [join [list port $port $direction $side $slack [$end check_role] [get_full_name [$end pin]]] \t]
    }
    incr count
}
foreach {register times} $moved {
    puts $file [join [list register $register {*}$times] \t]
}
close $file
puts "views-check: $count ports of $mode mode at the $corner corner in $output"
