# Placement settings that let signals route on M8, a supply layer

set signal_layers M2-M8
