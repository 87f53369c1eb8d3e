# Floorplan settings that size the core for 45% utilization

set core_utilization 0.45
