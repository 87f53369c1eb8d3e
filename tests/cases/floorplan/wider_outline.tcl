# Floorplan settings that widen the frozen die by one macro step

set die_width 473.616
