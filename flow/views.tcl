# Hand-off views of the routed block

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK_DIR)
set final_dir $results_dir/final
set abstract  $views_dir/$design.lef
set pin_list  $work_dir/pins.txt

switch $::env(VIEW_STEP) {
    abstract {
        read_db $results_dir/6_final.odb

        # Write the abstract with every used layer blocked over the die, pins excepted
        write_abstract_lef -bloat_occupied_layers $abstract

        # List the ports with their layers for the read-back
        set file [open $pin_list w]
        foreach bterm [[ord::get_db_block] getBTerms] {
            set layers [lsort -unique [lmap box [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]] {
                [$box getTechLayer] getName
            }]]
            puts $file "[$bterm getName] $layers"
        }
        close $file
        puts "views: $abstract, [llength [[ord::get_db_block] getBTerms]] ports listed in $pin_list"
    }

    lef {
        # Read the abstract back on the technology alone
        read_lef $tech_lef
        read_lef $abstract
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "views: $abstract holds no macro $design"
        }

        # Compare each pin's layers with the routed ports
        set found {}
        foreach mterm [$master getMTerms] {
            set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
                [$box getTechLayer] getName
            }]]
            dict set found [$mterm getName] $layers
        }
        set file [open $pin_list]
        set expected [split [read -nonewline $file] \n]
        close $file
        set misses {}
        foreach line $expected {
            set name [lindex $line 0]
            set layers [lrange $line 1 end]
            if {![dict exists $found $name]} {
                lappend misses "$name is missing"
            } elseif {[dict get $found $name] ne $layers} {
                lappend misses "$name is on [dict get $found $name], the layout has it on $layers"
            }
        }
        if {[dict size $found] != [llength $expected]} {
            lappend misses "[dict size $found] pins against [llength $expected] ports"
        }
        if {[llength $misses]} {
            error "views: $abstract disagrees with the layout in [llength $misses] pins, such as\n[join [lrange $misses 0 9] \n]"
        }
        set width [expr {[$master getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        set height [expr {[$master getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        puts "views: $abstract reads back, $design is $width x $height um with [dict size $found] pins on their layers"
    }

    timing {
        set mode $::env(VIEW_MODE)
        set corner $::env(VIEW_CORNER)
        set model $views_dir/${design}_${mode}_${corner}.lib
        read_db $results_dir/6_final.odb

        # Load one corner, since with both the fast view takes the slow clock-to-output
        define_corners $corner
        foreach lib [concat [set ${corner}_libs] $macro_libs] {
            read_liberty -corner $corner $lib
        }
        read_spef -corner $corner $::env(VIEW_SPEF)

        # Read the mode without port drivers against the built trees
        # The hand-off constraints name no propagated clock, so propagate every clock here; with ideal clocks the
        # view's arcs left out the tree latency, about 340 ps at SS (run 64).
        set ::clock_tree_built 1
        set ::sdc_file $work_dir/${mode}_model.sdc
        read_constraints
        set_propagated_clock [all_clocks]

        write_timing_model -corner $corner -library_name ${design}_${mode}_${corner} $model
        puts "views: $model from $mode mode at the $corner corner"
    }

    default {
        error "views: unknown step $::env(VIEW_STEP)"
    }
}
