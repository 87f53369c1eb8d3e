# Clock insertion and skew

# Reads the loaded design with its clocks propagated, after the tree is built. Every register clock pin of each
# clock must show an arrival at every corner, or the report stops with an error.
namespace eval clock_report {}

proc clock_report::arrivals {clock scene} {
    set head "([get_name $clock] ^) r "
    set found {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "clocks: no arrival of [get_name $clock] at [get_full_name $pin] in scene $scene"
        }
        set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "macro" : "register"}]
        dict lappend found $kind [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc clock_report::summary {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $count $low $high $mean [expr {$high - $low}]
}

proc clock_report::run {clocks} {
    set ::clock_report::skews {}
    set failures 0
    foreach name $clocks {
        set clock [get_clocks $name]
        if {![llength $clock]} {
            error "clocks: clock $name is not defined"
        }
        if {![get_property $clock is_propagated]} {
            error "clocks: $name is ideal, so it has no tree to report"
        }
        foreach scene [lmap scene [sta::scenes] { $scene name }] {
            set found [arrivals $clock $scene]
            if {![dict exists $found register]} {
                error "clocks: $name reaches no register in scene $scene"
            }
            lassign [summary [dict get $found register]] count low high mean skew
            if {$high <= 0.0} {
                error "clocks: $name has no insertion delay in scene $scene, so its tree is missing"
            }
            puts [format "clocks: %-8s %-5s %5d registers, insertion min %6.1f max %6.1f mean %6.1f ps, skew %5.1f ps" \
                $name $scene $count $low $high $mean $skew]
            dict set ::clock_report::skews "$name $scene" $skew
            if {[dict exists $found macro]} {
                lassign [summary [dict get $found macro]] count low high mean skew
                puts [format "clocks: %-8s %-5s %5d macros,    insertion min %6.1f max %6.1f mean %6.1f ps" \
                    $name $scene $count $low $high $mean]
            }
        }
    }
}

clock_report::run $clock_names
