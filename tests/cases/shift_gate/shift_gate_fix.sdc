# Write gate case, shift fix

# Write gate
# Hold the gate's enable pin at 1 as constraints/shift.sdc does. The test enable (1) keeps the gate open, so
# the clock it passes is the same, and the timer no longer ties the gate's output to 0.
set_case_analysis 1 [get_pins u_write_gate/ENA]
