# Floorplan settings that put the macros off the site grid and their pins off the tracks

set macro_step_x 0.1
set macro_step_y 2.0
