# Timing repair on extracted wires
# Global-route estimates of the top's deep register tree and of the short
# branches to the partition clock pins differ from extraction by some 10 ps at
# FF, which left header inputs into u_lookup3 short of hold after routing.
# laypnr repairs on extracted wires, routes the changes and extracts again.
# A level may keep more in hand (ROUTED_SETUP_MARGIN, ROUTED_HOLD_MARGIN,
# 5 ps each by default).
set routed_setup_margin 5
set routed_hold_margin 5
if {[info exists ::env(ROUTED_SETUP_MARGIN)]} {
    set routed_setup_margin $::env(ROUTED_SETUP_MARGIN)
}
if {[info exists ::env(ROUTED_HOLD_MARGIN)]} {
    set routed_hold_margin $::env(ROUTED_HOLD_MARGIN)
}
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
