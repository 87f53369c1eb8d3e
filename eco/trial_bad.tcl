# Bad trial: the trial with an added buffer, which a metal-only change can't have

source eco/trial.tcl
source eco/add_buffer.tcl
