# Trial ECO: revision bit 1 set, and the registered parity of the two low snapshot bits in ID bit 7

# Find a register by the start of its name, which synthesis extends and the database escapes
proc register_named {prefix} {
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string first $prefix $name] == 0 && [[$inst getMaster] isSequential]} { return $inst }
    }
    error "eco: no register named $prefix"
}

# Return the net on an instance pin, or make one of the given name and connect it
proc net_of {inst_name pin_name new_name} {
    set net [[[$::block findInst $inst_name] findITerm $pin_name] getNet]
    if {$net ne "NULL"} { return [$net getName] }
    eco_connect $inst_name $pin_name $new_name
    return $new_name
}

# List the input pins on a net as instance and pin names
proc loads_of {net_name} {
    set loads {}
    foreach iterm [[$::block findNet $net_name] getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] [[$iterm getMTerm] getName] }
    }
    return $loads
}

# Move the loads of revision bit 1 from its low tie to its high one
set id_1 u_core.u_counters.u_id_1
set low_net [net_of $id_1.u_low L $id_1.low]
set high_net [net_of $id_1.u_high H $id_1.high]
set loads [loads_of $low_net]
if {![llength $loads]} { error "eco: the low tie of $id_1 drives nothing, so the bit is already high" }
foreach {inst pin} $loads {
    eco_connect $inst $pin $high_net
}
puts "eco: revision bit 1 moved to $id_1.u_high, [expr {[llength $loads] / 2}] loads"

# Take the spare island nearest to the two snapshot registers and the readers of ID bit 7
set low_bit [register_named {u_core.u_counters.snapshot[0]}]
set high_bit [register_named {u_core.u_counters.snapshot[1]}]
set id_7_net [net_of u_core.u_counters.u_id_7.u_low L u_core.u_counters.u_id_7.low]
set readers [loads_of $id_7_net]
set points [list [$low_bit getLocation] [$high_bit getLocation]]
foreach {inst pin} $readers {
    lappend points [[$block findInst $inst] getLocation]
}
set center_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set center_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
set island ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_flop_0$} [$inst getName] -> number]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$island eq "" || $distance < $nearest} {
        set island $number
        set nearest $distance
    }
}
if {$island eq ""} { error "eco: the layout has no spare islands" }
puts [format "eco: spare island %s, %.1f um from the registers and readers" $island \
    [expr {$nearest / double([$block getDbUnitsPerMicron])}]]

# Wire the spares: the flops' QN outputs into the XOR, the flop, and an inverter back to true polarity
# The registers have QN outputs alone, and the parity of both complements is that of the true values.
set xor spare_${island}_xor2_0
set flop spare_${island}_flop_0
set inverter spare_${island}_inv_0
eco_connect $xor A [[[$low_bit findITerm QN] getNet] getName]
eco_connect $xor B [[[$high_bit findITerm QN] getNet] getName]
eco_connect $xor Y eco_parity_d
eco_connect $flop D eco_parity_d
eco_connect $flop QN eco_parity_n
eco_connect $inverter A eco_parity_n
eco_connect $inverter Y eco_parity

# Stop on a spare flop without a clock
# The release layout hangs every spare flop on a clock leaf. Joining one here would change the clock tree, which the
# frozen check holds.
set clock_net [[[$block findInst $flop] findITerm CLK] getNet]
if {$clock_net eq "NULL"} { error "eco: $flop has no clock, so the layout is not the release one" }
puts "eco: $flop is clocked by [$clock_net getName]"

# Read the parity in ID bit 7 instead of its low tie
foreach {inst pin} $readers {
    eco_connect $inst $pin eco_parity
}
puts "eco: ID bit 7 reads the parity of [$low_bit getName] and [$high_bit getName] through $flop"
