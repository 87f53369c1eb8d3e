# Netlist of a layout stage

source [file join [file dirname [info script]] common.tcl]

set stage $::env(NETLIST_STAGE)
set netlist_file $::env(NETLIST_FILE)

read_db $results_dir/$stage.odb
read_libraries

# Leave out the taps, which have no Liberty model
write_verilog -remove_cells $tap_master $netlist_file
puts "netlist: $netlist_file written from $stage.odb"
