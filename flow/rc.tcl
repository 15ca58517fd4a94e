source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is estimated on M5, whose resistance is under half of the platform's clock figure.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the power grid analysis. These are the extraction
# rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
