# Bad edit: release 1.3's edit with an added buffer, which a metal-only change can't have

source eco/release_1_3.tcl
source eco/add_buffer.tcl
