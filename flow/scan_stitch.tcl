# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/3_2_place.odb
read_libraries
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Follow a clock net back to its port through buffers, inverters and clock gates
# Returns the port, with "/fall" added when the flops see its falling edge.
proc clock_of_net {net} {
    set key [$net getName]
    if {[dict exists $::clock_of $key]} {
        return [dict get $::clock_of $key]
    }
    set inverted 0
    while 1 {
        set port ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
        }
        if {$port ne ""} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            error "scan: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set pin CLK
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set pin A
        } elseif {[string match INV* $master]} {
            set pin A
            set inverted [expr {!$inverted}]
        } else {
            error "scan: clock net [$net getName] is driven by [$inst getName] ($master)"
        }
        set net [[$inst findITerm $pin] getNet]
    }
    set clock [expr {$inverted ? "$port/fall" : $port}]
    dict set ::clock_of $key $clock
    return $clock
}
set clock_of {}

# Count the inverters from one net back to another through buffers and inverters
proc inversions_between {from to} {
    set inverted 0
    set net $to
    while {$net ne $from} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            error "scan: [$to getName] is not reached from [$from getName] through buffers and inverters"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match INV* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            error "scan: [$to getName] is reached from [$from getName] through [$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
    return $inverted
}

# Collect the scan flops with their clocks and places
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock [clock_of_net [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_domain_order} {
        error "scan: $name is clocked by $clock, which has no place in the domain order ($scan_domain_order)"
    }
    lassign [$inst getLocation] x y
    dict set flops $name [list $inst $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set flop_count [dict size $flops]
foreach clock $scan_domain_order {
    set count 0
    dict for {name flop} $flops {
        if {[lindex $flop 1] eq $clock} { incr count }
    }
    puts "scan: $count scan flops on $clock"
}

# Pair each synchronizer's first stage with its second, so the two stay adjacent in one chain
lassign $scan_sync_stages first_name second_name
set by_register {}
dict for {name flop} $flops {
    regsub {\$[^$]*$} $name {} register
    dict set by_register $register $name
}
set follower {}
dict for {register name} $by_register {
    if {![regexp "^(.*)\\.${first_name}(.*)\$" $register -> prefix bit]} continue
    set partner_register "$prefix.$second_name$bit"
    if {![dict exists $by_register $partner_register]} {
        error "scan: synchronizer stage $name has no scan flop as its second stage"
    }
    set partner [dict get $by_register $partner_register]
    if {[lindex [dict get $flops $partner] 1] ne [lindex [dict get $flops $name] 1]} {
        error "scan: synchronizer stages $name and $partner are on different clocks"
    }
    dict set follower $name $partner
}
puts "scan: [dict size $follower] synchronizers kept as adjacent first and second stages: [join [dict keys $follower] {, }]"

# Order each clock's flops along columns, up one column and down the next
# A synchronizer's second stage rides with its first, so it is left out of the sort.
set seconds [dict values $follower]
set order {}
foreach clock $scan_domain_order {
    set keyed {}
    dict for {name flop} $flops {
        lassign $flop inst flop_clock x y
        if {$flop_clock ne $clock || $name in $seconds} continue
        set column [expr {int(floor(($x - $core_lx) / $scan_column_width))}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $name]
    }
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        set name [lindex $item 2]
        lappend order $name
        if {[dict exists $follower $name]} {
            lappend order [dict get $follower $name]
        }
    }
}
if {[llength $order] != $flop_count} {
    error "scan: ordered [llength $order] of $flop_count scan flops"
}

# Cut the order into chains of equal length, never between the stages of a synchronizer
set starts {0}
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
    set target [expr {round($chain * $flop_count / double($scan_chain_count))}]
    foreach step {0 1 -1 2 -2} {
        set cut [expr {$target + $step}]
        if {![dict exists $follower [lindex $order [expr {$cut - 1}]]]} break
    }
    lappend starts $cut
}
lappend starts $flop_count
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend lengths [expr {[lindex $starts [expr {$chain + 1}]] - [lindex $starts $chain]}]
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $scan_balance} {
    error "scan: chain lengths $lengths differ by $spread flops, more than $scan_balance"
}

# Reshape the last clock's part of each chain into a band that runs east and returns west
# The cuts stay where they were, so each chain keeps its length and its clocks; only the last clock's flops are
# dealt out again. A synchronizer's two stages stay one unit. Units are sorted by height and dealt to the chains
# in order, and within a chain the lower half runs west to east and the upper half east to west.
if {$scan_chain_shape eq "west_return"} {
    set last_clock [lindex $scan_domain_order end]
    set first -1
    set units {}
    for {set i 0} {$i < [llength $order]} {incr i} {
        set name [lindex $order $i]
        lassign [dict get $flops $name] inst clock x y
        if {$clock ne $last_clock} {
            if {$first >= 0} { error "scan: $name on $clock follows the first $last_clock flop in the order" }
            continue
        }
        if {$first < 0} { set first $i }
        if {$name in $seconds} {
            set unit [lindex $units end]
            lset units end 2 [concat [lindex $unit 2] [list $name]]
        } else {
            lappend units [list $x $y [list $name]]
        }
    }
    set units [lsort -real -index 1 [lsort -real -index 0 $units]]
    set reordered {}
    set new_starts {0}
    set carry 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set lo [lindex $starts $chain]
        set hi [lindex $starts [expr {$chain + 1}]]
        set mid [expr {min(max($lo, $first), $hi)}]
        lappend reordered {*}[lrange $order $lo [expr {$mid - 1}]]
        set want [expr {$hi - $mid - $carry}]
        set taken {}
        set count 0
        while {$count < $want && [llength $units]} {
            set units [lassign $units unit]
            lappend taken $unit
            incr count [llength [lindex $unit 2]]
        }
        set carry [expr {max(0, $count - $want)}]
        set half [expr {[llength $taken] / 2}]
        set lower [lsort -real -index 0 [lrange $taken 0 [expr {$half - 1}]]]
        set upper [lsort -real -decreasing -index 0 [lrange $taken $half end]]
        foreach unit [concat $lower $upper] {
            lappend reordered {*}[lindex $unit 2]
        }
        lappend new_starts [llength $reordered]
    }
    if {[llength $units] || [llength $reordered] != $flop_count} {
        error "scan: the bands took [llength $reordered] of $flop_count scan flops"
    }
    set order $reordered
    set starts $new_starts
    set lengths {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        lappend lengths [expr {[lindex $starts [expr {$chain + 1}]] - [lindex $starts $chain]}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $scan_balance} {
        error "scan: banded chain lengths $lengths differ by $spread flops, more than $scan_balance"
    }
    puts "scan: the $last_clock flops dealt into $scan_chain_count bands that return west"
} elseif {$scan_chain_shape ne "columns"} {
    error "scan: unknown chain shape $scan_chain_shape"
}

# Find the centre of a port's pin in microns
proc port_location {name} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Stitch each chain from its scan input to its scan output
# Elements are recorded as chain, position, kind, instance or port, clock, and the inversion of the shifted bit.
set latch_master [$db findMaster $scan_lockup_latch]
set buffer_master [$db findMaster $scan_out_buffer]
set elements {}
set summary {}
set latch_total 0
set wire_total 0.0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set in_port "$scan_in_port\[$chain\]"
    set out_port "$scan_out_port\[$chain\]"
    set source [[$block findBTerm $in_port] getNet]
    if {$source eq "NULL"} {
        error "scan: port $in_port has no net"
    }
    lassign [port_location $in_port] px py
    set inverted 0
    set position 0
    lappend elements [list $chain $position in $in_port - 0]
    set previous ""
    set latches 0
    set crossings {}
    set wire 0.0
    set last_x $px
    set last_y $py
    set west_x Inf
    set east_x -Inf

    foreach name [lrange $order [lindex $starts $chain] [expr {[lindex $starts [expr {$chain + 1}]] - 1}]] {
        lassign [dict get $flops $name] inst clock x y
        set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        set west_x [expr {min($west_x, $x)}]
        set east_x [expr {max($east_x, $x)}]

        # Hold the bit for half a cycle of the launching clock where the chain changes clock
        if {$previous ne "" && [lindex [dict get $flops $previous] 1] ne $clock} {
            lassign [dict get $flops $previous] previous_inst previous_clock
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
            [$latch findITerm D] connect $source
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            set source $latch_net
            lappend elements [list $chain [incr position] latch [$latch getName] $previous_clock $inverted]
            lappend crossings "$previous_clock>$clock"
            incr latches
        }

        # Feed a synchronizer's second stage from its own D net, so the first stage drives nothing new
        if {$previous ne "" && [dict exists $follower $previous] && [dict get $follower $previous] eq $name} {
            set data [[$inst findITerm D] getNet]
            set inverted [expr {$inverted ^ [inversions_between $source $data]}]
            set source $data
        }

        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        lappend elements [list $chain [incr position] flop $name $clock $inverted]

        # Take the next bit from QN, which inverts it
        set source [[$inst findITerm QN] getNet]
        set inverted [expr {!$inverted}]
        set previous $name
    }

    # Remove the tie-off that synthesis left on the scan output
    set out_net [[$block findBTerm $out_port] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set old [$iterm getInst]
        set old_input [$old findITerm A]
        if {![string match BUF* [[$old getMaster] getName]] || [$old_input getNet] eq "NULL"} {
            error "scan: $out_port is driven by [$old getName] ([[$old getMaster] getName]), not by a tied buffer"
        }
        set tie_net [$old_input getNet]
        odb::dbInst_destroy $old
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }

    # Drive the scan output from the last flop through a buffer of its own
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex [dict get $flops $previous] 0] getLocation]
    $buffer setPlacementStatus PLACED
    lassign [port_location $out_port] px py
    set wire [expr {$wire + abs($px - $last_x) + abs($py - $last_y)}]
    lappend elements [list $chain [incr position] out $out_port - $inverted]

    set length [lindex $lengths $chain]
    set first_clock [lindex [dict get $flops [lindex $order [lindex $starts $chain]]] 1]
    lappend summary [list $chain $length $first_clock [join $crossings ,] $latches $inverted $wire $west_x $east_x]
    incr latch_total $latches
    set wire_total [expr {$wire_total + $wire}]
}
puts "scan: $flop_count flops stitched into $scan_chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
puts "scan: $latch_total lockup latches where chains change clock"
puts [format "scan: %.0f um of chain wire between placed flops and ports" $wire_total]

# Buffer the chain's long wires and report the scan enable tree
estimate_parasitics -placement
repair_design
set enable_buffers 0
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            incr enable_buffers
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
        }
    }
}
puts "scan: $scan_enable_port drives its flops and clock gates through a tree of $enable_buffers buffers and inverters"

# Legalize the latches, buffers and every other cell
detailed_placement
check_placement -verbose
puts "scan: placement legal after stitching"

# Time the stitched design at the slow corner with ideal clocks
estimate_parasitics -placement
puts [format "scan: worst setup slack %.1f ps after stitching" [worst_slack -max]]

# Write the chain list and its summary
set file [open $results_dir/scan_chains.txt w]
puts $file [format "%-5s %-8s %-5s %-60s %-9s %s" chain position kind instance clock inversion]
foreach element $elements {
    puts $file [format "%-5s %-8s %-5s %-60s %-9s %s" {*}$element]
}
close $file
set file [open $reports_dir/scan_chains.rpt w]
puts $file [format "%-5s %-6s %-9s %-20s %-7s %-9s %-8s %s" chain flops head crossings latches inversion wire_um x_um]
foreach line $summary {
    lassign $line chain length head crossings latches inverted wire west_x east_x
    puts $file [format "%-5s %-6s %-9s %-20s %-7s %-9s %-8.0f %.0f-%.0f" $chain $length $head \
        [expr {$crossings eq "" ? "-" : $crossings}] $latches $inverted $wire $west_x $east_x]
}
close $file
puts "scan: chain list in $results_dir/scan_chains.txt, summary in $reports_dir/scan_chains.rpt"

check_supplies
save_stage 3_3_stitch
