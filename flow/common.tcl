# Shared steps of the layout stages

source [file join [file dirname [info script]] settings.tcl]

proc read_libraries {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# Read the slow corner for setup and the fast one for hold; the macros have one view for both
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

proc read_constraints {} {
    tee -variable sdc_log [list read_sdc $::sdc_file]
    source $::platform_dir/setRC.tcl
    set_dont_use $::dont_use_cells

    # Stop on a constraint that matches nothing
    set misses [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*(?:not found|does nothing|empty).*$} $sdc_log]
    if {[llength $misses]} {
        error "constraints: [llength $misses] SDC lines match nothing in $::sdc_file:\n[join $misses \n]"
    }
    puts "constraints: every SDC line of $::sdc_file matches"
}

proc check_constraints {report} {
    tee -variable setup_log { check_setup -verbose }
    set file [open $report w]
    puts $file $setup_log
    close $file

    # Stop on an endpoint without timing
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> count]} {
        error "constraints: $count unconstrained endpoints, listed in $report"
    }
    puts "constraints: no unconstrained endpoint (check_setup in $report)"
}

proc check_supplies {} {
    global_connect

    # Stop on a supply pin left off its net
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins unconnected, such as [lrange $open 0 9]"
    }
    puts "supplies: every supply pin of [llength [[ord::get_db_block] getInsts]] instances is connected"
}

proc check_grid {args} {
    foreach net {VDD VSS} {
        check_power_grid -net $net {*}$args
    }
    puts "supplies: VDD and VSS grids are connected"
}

proc save_stage {name} {
    write_db $::results_dir/$name.odb
    write_def $::results_dir/$name.def
    puts "saved $::results_dir/$name.odb and .def"
}
