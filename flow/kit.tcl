# Run-time kit copies

source [file join [file dirname [info script]] settings.tcl]

file mkdir $kit_dir

# Copy each macro's Liberty without its internal power
foreach master $macro_masters {
    set source [file join $platform_dir lib NLDM $master.lib]
    set target [file join $kit_dir $master.lib]
    set in [open $source r]
    set out [open $target.tmp w]
    set skip_depth 0
    set dropped 0
    while {[gets $in line] >= 0} {
        if {$skip_depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
            incr dropped
            foreach char [split $line ""] {
                if {$char eq "\{"} { incr skip_depth } elseif {$char eq "\}"} { incr skip_depth -1 }
            }
            continue
        }
        if {$skip_depth > 0} {
            foreach char [split $line ""] {
                if {$char eq "\{"} { incr skip_depth } elseif {$char eq "\}"} { incr skip_depth -1 }
            }
            continue
        }
        puts $out $line
    }
    close $in
    close $out

    # Refuse a copy that still charges internal power
    set copy [open $target.tmp r]
    set text [read $copy]
    close $copy
    if {$dropped == 0 || [string first internal_power $text] >= 0} {
        error "kit: $master.lib: internal power groups not removed ($dropped dropped)"
    }
    file rename -force $target.tmp $target
    puts "kit: $target, $dropped internal power groups dropped"
}
