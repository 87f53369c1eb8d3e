# Placement picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/3_2_place.def

# Drop the supply wiring from this copy, since it hides the cells
foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        odb::dbSWire_destroy $swire
    }
}

# Draw the cells as their density, since single cells are below a pixel
save_image -width 1200 -display_option {{Heat Maps/Placement Density} true} [file normalize $results_dir/place.png]
puts "picture: $results_dir/place.png"
