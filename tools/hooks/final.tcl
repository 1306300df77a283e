# the finished layout: legality, grid, routing, clocks, timing on extracted wires and limits
check_run {placement power_grid routed route_violations clocked setup hold limits}
# The final stage lists every unconstrained end itself and fails on any but the unread input ports.
check_run -note {timed off "input ports that no logic reads are unconstrained ends; the final stage fails on any other"}
