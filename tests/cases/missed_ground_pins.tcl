# Supply settings whose ground rule matches no cell pin

set ground_pins {^VSSX$}
