# Floorplan settings that widen the frozen core by one macro step

set core_width 461.808
