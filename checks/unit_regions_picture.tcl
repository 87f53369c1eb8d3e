# Layout picture of the test and ring units

source [file join [file dirname [info script]] .. flow settings.tcl]

set design_file $::env(UNIT_REGIONS_DEF)
set members_file $::env(UNIT_REGIONS_MEMBERS)
set picture [file normalize $::env(UNIT_REGIONS_PICTURE)]

# Read the layout
if {![file readable $design_file]} {
    error "unit-regions: cannot read $design_file"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $design_file
set block [ord::get_db_block]

# Drop the supply wiring from this copy, since it hides the cells
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# Highlight each unit's cells in a group of its own
set groups {u_tap 0 u_mbist 1 u_ring_node 2 u_ring_bridge 3}
set handle [open $members_file]
set missing 0
while {[gets $handle line] >= 0} {
    regexp {^(\S+) (\S+)$} $line - unit name
    if {[$block findInst $name] eq "NULL"} {
        incr missing
        continue
    }
    gui::highlight_inst $name [dict get $groups $unit]
    dict incr shown $unit
}
close $handle
if {$missing} {
    error "unit-regions: $missing listed cells are not in $design_file"
}
foreach {unit group} $groups {
    puts "unit-regions: picture group $group holds [dict get $shown $unit] cells of $unit"
}

# Give the area to draw, since the window of a script run has no view of its own yet
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($micron)} }]
save_image -area $area -width $image_width \
    -display_option {{Nets/*} false} \
    -display_option {{Instances/Physical/*} false} $picture
if {![file exists $picture]} {
    error "unit-regions: no image written to $picture"
}
puts "unit-regions: picture $picture"
