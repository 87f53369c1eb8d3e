# Floorplan settings that ask for a square die

set die_aspect 1.0
