# Layout picture of the spare islands

source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(SPARES_DEF)
set picture [file normalize $::env(SPARES_PICTURE)]

# Read the layout
if {![file readable $design_file]} {
    error "spares: cannot read $design_file"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $design_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Highlight the spares and the revision pairs, and find each island's box
set islands {}
set pairs 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d+)_} $name - island]} {
        gui::highlight_inst $name 0
        set box [$inst getBBox]
        if {[dict exists $islands $island]} {
            lassign [dict get $islands $island] lx ly ux uy
            dict set islands $island [list [expr {min($lx, [$box xMin])}] [expr {min($ly, [$box yMin])}] \
                [expr {max($ux, [$box xMax])}] [expr {max($uy, [$box yMax])}]]
        } else {
            dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    } elseif {[regexp {\.u_(version|id)_\d+\.u_(high|low)$} $name]} {
        gui::highlight_inst $name 1
        incr pairs
    }
}
if {[dict size $islands] == 0} {
    error "spares: $design_file holds no spare cell"
}

# Label each island with its number above its box
dict for {island box} $islands {
    lassign $box lx ly ux uy
    gui::add_label [expr {($lx + $ux) / 2 / $micron}] [expr {$uy / $micron + 0.5}] $island "bottom center" white 14
}
puts "spares: picture marks [dict size $islands] islands and $pairs revision cells"

# Give the area to draw, since the window of a script run has no view of its own yet
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / $micron} }]
# Leave the routes out, which would hide the islands
save_image -area $area -width [expr {2 * $image_width}] \
    -display_option {{Nets/*} false} \
    -display_option {{Instances/Physical/*} false} $picture
if {![file exists $picture]} {
    error "spares: no image written to $picture"
}
puts "spares: picture $picture"
