# Functional constraints with a port name that matches nothing

source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_input_delay -clock clk -max 470 [get_ports req_payload*]
