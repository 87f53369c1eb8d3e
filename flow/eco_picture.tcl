# Layout picture of the nets that an ECO rerouted

source [file join [file dirname [info script]] settings.tcl]

set design_file $::env(ECO_PICTURE_DEF)
set log_file $::env(ECO_PICTURE_LOG)
set picture [file normalize $::env(ECO_PICTURE)]

# Read the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $design_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Take the touched nets and cells from the ECO stage's log
set log [open $log_file]
set nets {}
set cells {}
foreach line [split [read $log] \n] {
    if {[regexp {^eco: (\S+)/\S+ moved from (.+) to (\S+)$} $line - cell old new]} {
        lappend cells $cell
        lappend nets $new
        if {$old ne "no net"} { lappend nets $old }
    }
}
close $log
set nets [lsort -unique $nets]
set cells [lsort -unique $cells]
if {![llength $nets]} {
    error "picture: $log_file moves no pin"
}

# Highlight the nets, each in a colour of its own, and the cells whose pins moved
set group 0
set box {}
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "picture: $design_file has no net $name" }
    gui::highlight_net $name [expr {$group % 8}]
    incr group
    foreach iterm [$net getITerms] {
        set cell_box [[$iterm getInst] getBBox]
        lappend box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
    }
}
foreach name $cells {
    set cell_box [[$block findInst $name] getBBox]
    gui::add_label [expr {[$cell_box xMin] / $micron}] [expr {[$cell_box yMax] / $micron + 0.3}] $name "bottom left" white 10
}
puts "picture: [llength $nets] nets and [llength $cells] cells marked"

# Draw the box of every touched cell with a margin, with the highlights and labels alone
set margin 4.0
set area [list \
    [expr {[tcl::mathfunc::min {*}[lmap item $box { lindex $item 0 }]] / $micron - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap item $box { lindex $item 1 }]] / $micron - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap item $box { lindex $item 2 }]] / $micron + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap item $box { lindex $item 3 }]] / $micron + $margin}]]
save_image -area $area -width $image_width \
    -display_option {{Nets/*} false} \
    -display_option {{Instances/*} false} $picture
if {![file exists $picture]} {
    error "picture: no image written to $picture"
}
puts "picture: $picture, area [format {%.1f %.1f %.1f %.1f} {*}$area] um"
