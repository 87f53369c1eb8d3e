# Mean clock arrivals of a mode

source [file join [file dirname [info script]] settings.tcl]
set mode   $::env(VIEW_MODE)
set layout $::env(ARRIVAL_LAYOUT)
set tree   $::env(ARRIVAL_TREE)
set output $::env(ARRIVAL_OUTPUT)
suppress_message STA 1140
suppress_message STA 1212

# Read the layout, or a netlist, on the kit's abstracts
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    if {[file extension $layout] eq ".def"} {
        read_def $layout
    } else {
        read_verilog $layout
        link_design $design
    }
}

# Load both corners, each with its own extraction
# A hand-off file serves every corner, so the reference register must be the one nearest the mean at both.
define_corners slow fast
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
}
set parasitics {}
foreach corner {slow fast} {
    set spef [expr {[info exists ::env(ARRIVAL_SPEF_$corner)] ? $::env(ARRIVAL_SPEF_$corner) : ""}]
    if {$spef ne ""} {
        read_spef -corner $corner $spef
        lappend parasitics $spef
    } elseif {$tree} {
        error "views: $layout has clock trees but no extraction for the $corner corner"
    }
}
set extraction [expr {[llength $parasitics] ? [join $parasitics {, }] : "no extraction"}]
puts "views: $layout read at the slow and fast corners with $extraction"

# Read the mode as sign-off does, against the built trees when the layout has them
set ::clock_tree_built $tree
read_sdc constraints/$mode.sdc
if {[info commands at_mean_arrival] eq ""} {
    error "views: constraints/$mode.sdc defines no at_mean_arrival"
}

# Write the options that each clock's port delays take
set file [open $output w]
puts $file "# $mode mode on $layout, [expr {$tree ? "clock trees built" : "no clock trees"}], $extraction"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set index [lsearch -exact $words -reference_pin]
    if {$index >= 0} {
        lset words [expr {$index + 1}] [get_full_name [lindex $words $index+1]]
    } elseif {$tree} {
        error "views: at_mean_arrival gives $name no reference pin on the built trees of $layout"
    }
    puts $file [list $name {*}$words]
    set means [lmap corner {slow fast} { format %.1f [mean_clock_arrival $name $corner] }]
    puts "views: $name port delays take '$words', mean arrival [join $means { and }] ps at the slow and fast corners"
}
close $file
puts "views: $mode mode arrivals in $output"
