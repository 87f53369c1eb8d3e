# Routed layout picture

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $results_dir/final/$design.def

# Draw the signal routes, cells and macros, leaving out the supply mesh and fill that would hide them
set picture [file normalize $results_dir/final/layout.png]
save_image -width $image_width \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Instances/Physical/Fill cell} false} $picture
if {![file exists $picture]} {
    error "picture: no image written to $picture"
}
puts "picture: $picture"
