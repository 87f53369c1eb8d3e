# Added buffer on a short net of the counters

# Find the shortest net driven by a register of the counters
set dbu [$block getDbUnitsPerMicron]
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {![string match u_core.u_counters.* [$driver getName]] || ![[$driver getMaster] isSequential]} continue
    lassign [$output getAvgXY] found x1 y1
    set length 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x2 y2
        set reach [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        if {$reach > $length} { set length $reach; set far [list $x2 $y2] }
    }
    if {$length == 0} continue
    if {$best eq "" || $length < $best_length || ($length == $best_length && [$net getName] < [$best getName])} {
        set best $net
        set best_length $length
        lassign $far x2 y2
        set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
    }
}
if {$best eq ""} { error "eco: no net from a register of the counters" }

# Insert the buffer halfway to its farthest load
set buffer [sta::sta_to_db_inst [insert_buffer -net [$best getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name eco_added_buffer -net_name eco_added_buffer -location $location]]
lappend eco_cells [$buffer getName]
foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend eco_nets [$iterm getNet] }
}
puts [format "eco: %s added on %s, %.2f um long" [$buffer getName] [$best getName] [expr {$best_length / double($dbu)}]]
