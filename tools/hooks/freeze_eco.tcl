# the ECO before fill: legality, grid, routing, clocks, timing on extracted wires and limits
check_run {placement power_grid routed route_violations clocked setup hold limits}
check_run -note {timed off "input ports that no logic reads are unconstrained ends; the final stage fails on any other"}

# markers left by the detailed router's passes, mended by the router's own finishing pass
proc mend_route {} {
    finish_route
}

# routed repair by the router's own loop
proc repair_routed {args} {
    array set margin {-setup_margin 0 -hold_margin 0}
    array set margin $args
    repair_routed_timing -rounds 4 -setup_margin $margin(-setup_margin) -hold_margin $margin(-hold_margin) \
        -extract_args [list -ext_model_file $::platform/rcx_patterns.rules]
}
