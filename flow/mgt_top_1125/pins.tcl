# Pin placement of the 1.125 GHz grade
# A drop-in keeps release 1.0's pins: every signal pin is placed where
# release 1.0's routed layout has it, on the same layer and with the same
# shape (pins_1_0.tcl, written from that layout by scripts/pin_script.py).
# The pins are then fixed, so the pin placer that follows has none to move.
source [file join [file dirname [info script]] pins_1_0.tcl]
