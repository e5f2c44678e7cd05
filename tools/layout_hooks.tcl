# LAYOUT HOOKS
# The router's own commands and options behind the procedures that the layout scripts call. Another
# router needs only this file rewritten.

# Both outlines keep the synthesized logic, so that B0's sign-off can hold its logic to A0's final
# layout: no step swaps pins, rebuilds cones of logic or copies clock gates.
proc keep_logic {} {
    set_opt_config -keep_logic 1
}

# Hold repair pads only the ends under the margin, and none that meet it narrowly.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup and hold repair on the extracted wires of a routed design, with the router's own patching.
proc repair_extracted {setup_margin hold_margin drc_report} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args -hold_missed_only -route_args [list -output_drc $drc_report]
}

# The router's closing passes on what repair left; returns the violations that remain.
proc close_routing {} {
    finish_route
}

# Opens and shorts of the routed nets; returns their count.
proc wiring_faults {} {
    check_wiring
}
