# Layer and wire values of the partition
source $::env(PLATFORM_DIR)/setRC.tcl

# The tree's trunks run on M5 (19 mohm/um), while the platform prices every
# clock wire at 51 mohm/um, which makes the estimated tree far too slow.
set_wire_rc -clock -layer M5
