# ECO timing repair with laypnr, on extracted wires with the updated rules
# Each round repairs, routes and extracts again, and a round that loses is
# taken back. Markers left by the last round are mended as after routing.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]
mend_markers $block 6_eco_markers_repaired
puts "Wiring faults after repair: [check_wiring]"
