# Layer and wire values of mgt_top
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree's trunks run on M5 (19 mohm/um), while the platform prices every
# clock wire at 51 mohm/um.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the flow's own drop
# analysis on a grid that reaches them. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
