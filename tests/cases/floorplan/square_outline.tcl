# Floorplan settings that ask for a square core

set core_aspect 1.0
