# Release 1.3 edit: STATUS bit 4 from spares, and revision 2 by the revision pairs

set edits_file [file join [file dirname [info script]] release_1_3.edits]

# Index the instances by their names without escapes
set eco_cells_by_name [dict create]
foreach inst [$block getInsts] {
    dict set eco_cells_by_name [string map {\\ ""} [$inst getName]] $inst
}
proc eco_cell {name} {
    if {![dict exists $::eco_cells_by_name $name]} { error "eco: no instance $name" }
    return [dict get $::eco_cells_by_name $name]
}

# Return the net on an output pin, written CELL/PIN, or the edit's own net
proc eco_signal {signal} {
    if {![regexp {^(.+)/(\w+)$} $signal -> cell pin]} { return $signal }
    set iterm [[eco_cell $cell] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: $cell has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco: $cell/$pin is on no net" }
    return [$net getName]
}

# Move every load of a revision pair to one of its ties
proc eco_revision {pair value} {
    set from [expr {$value ? "low" : "high"}]
    set to [expr {$value ? "high" : "low"}]
    set from_pin [expr {$value ? "L" : "H"}]
    set to_pin [expr {$value ? "H" : "L"}]
    set from_net [[[eco_cell $pair.u_$from] findITerm $from_pin] getNet]
    set to_net [[[eco_cell $pair.u_$to] findITerm $to_pin] getNet]
    if {$from_net eq "NULL" || $to_net eq "NULL"} { error "eco: revision pair $pair has a tie on no net" }
    set loads {}
    foreach iterm [$from_net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
    }
    if {![llength $loads]} { error "eco: the $from tie of $pair drives nothing, so the bit already reads $value" }
    foreach {inst pin} $loads {
        eco_connect $inst $pin [$to_net getName]
    }
    puts "eco: revision bit $pair set to $value, [expr {[llength $loads] / 2}] loads moved to its $to tie"
}

# Apply the list, resolving every signal before any pin moves
set connections {}
set line_number 0
set file [open $edits_file]
while {[gets $file line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} { error "eco: $edits_file:$line_number: unreadable line '$line'" }
    lassign $line first second third
    if {$first eq "revision"} {
        lappend connections revision $second $third
    } else {
        [eco_cell $first] getName
        lappend connections connect $first [list $second [eco_signal $third]]
    }
}
close $file
set spares_used {}
foreach {kind name detail} $connections {
    if {$kind eq "revision"} {
        eco_revision $name $detail
        continue
    }
    lassign $detail pin net
    eco_connect [[eco_cell $name] getName] $pin $net
    if {[string match spare_* $name]} { lappend spares_used $name }
}
puts "eco: [llength [lsort -unique $spares_used]] spare cells taken from $edits_file"

# Stop on a spare whose input still sits on its island's tie
foreach name [lsort -unique $spares_used] {
    foreach iterm [[eco_cell $name] getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_*_low [$net getName]]} {
            error "eco: $name/[[$iterm getMTerm] getName] is left on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        }
    }
}
