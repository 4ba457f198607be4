# Routing layers

# M1 holds the cells' pins and rails, so signals start on M2
switch $level {
  hiz_slice {
    set signal_layers M2-M6
    set clock_layers M4-M6
    set top_signal_layer M6
    set supply_pin_layer M6
  }
  hiz {
    set signal_layers M2-M7
    set clock_layers M4-M7
    set top_signal_layer M7
    set supply_pin_layer M9
  }
}

# The platform gives M8 and M9 no resistance, so they take the extraction rules' values
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
