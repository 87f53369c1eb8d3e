# Added buffer on a short net of the counters

# Find the shortest two-pin net driven by a register of the counters
set dbu [$block getDbUnitsPerMicron]
set best ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]]} continue
    lassign $iterms first second
    if {![string match u_core.u_counters.* [[[$net getFirstOutput] getInst] getName]]} continue
    lassign [$first getAvgXY] found x1 y1
    lassign [$second getAvgXY] found x2 y2
    set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
    if {$length == 0} continue
    if {$best eq "" || $length < $best_length || ($length == $best_length && [$net getName] < [$best getName])} {
        set best $net
        set best_length $length
        set location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
    }
}
if {$best eq ""} { error "eco: no two-pin net from a register of the counters" }

# Insert the buffer halfway along it
set buffer [sta::sta_to_db_inst [insert_buffer -net [$best getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name eco_added_buffer -net_name eco_added_buffer -location $location]]
lappend eco_cells [$buffer getName]
foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend eco_nets [$iterm getNet] }
}
puts [format "eco: %s added on %s, %.2f um long" [$buffer getName] [$best getName] [expr {$best_length / double($dbu)}]]
