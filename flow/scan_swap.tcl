# Scan flop swap

source [file join [file dirname [info script]] common.tcl]

read_db $results_dir/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port $scan_enable_port drives no net"
}

# Swap each plain flop for its scan twin of the same flavour and drive
# SI is looped to the flop's own QN until the chains are stitched, which holds its value in shift.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+x\d+)_ASAP7_75t_([A-Z]+)$} $master -> kind flavor]} continue
    if {![dict exists $scan_swap $kind]} continue
    if {[string match $scan_keep_pattern $name]} {
        lappend kept $name
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $kind]_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for $master"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops, SE on $scan_enable_port, SI looped to QN"
puts "scan: [llength $kept] flops kept plain: [join $kept {, }]"

# Report what stays without scan
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        dict incr plain [$master getName]
    }
}
dict for {master count} $plain {
    puts "scan: $count $master left without scan"
}

check_supplies
save_stage 3_1_scan
