# Timing repair on extracted wires
# Global-route estimates of the top's deep register tree and of the short
# branches to the partition clock pins differ from extraction by some 10 ps at
# FF, which left header inputs into u_lookup3 short of hold after routing.
# laypnr repairs on extracted wires, routes the changes and extracts again.
repair_routed_timing -setup_margin 5 -hold_margin 5 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
