# Write gate case, fix on the wrong pin

# Write gate
# Deliberately wrong: holds the test enable, which is 1 already, and leaves the enable at 0.
set_case_analysis 1 [get_pins u_write_gate/SE]
