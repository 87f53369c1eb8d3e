# Slice synthesis

source flow/settings.tcl
set_thread_count $num_threads

# Read the slow corner, macros last
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Keep every register of the source under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read and link the RTL
if {$::env(RTL_FILES) eq ""} {
    error "synthesis: no RTL files; the design file list names none"
}
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -D $define
}
read_slang -top $design {*}$defines {*}$::env(RTL_FILES)
link_design $design

# Keep the reset bypass gates, so that case analysis on scan_mode cuts the raw reset
set_dont_touch {u_rst_sync_core.u_bypass_gate u_rst_sync_ring.u_bypass_gate}

# Keep both tie cells of every revision bit, the unloaded one too
set_dont_touch $revision_cells
read_sdc -read_dir $::env(SIGNOFF_DIR) -read_dir $constraints_dir $sdc_file

# Map and write; the inner stages guide the equivalence proof and do not change the netlist
file delete -force $results_dir/1_synth_stages
synthesize -effort high -stages $results_dir/1_synth_stages
report_results
report_design_area
write_netlist $synth_netlist
