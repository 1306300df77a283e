check_run {placement power_grid routed route_violations clocked setup hold limits}
check_run -note {timed off "input ports that no logic reads are unconstrained ends; the final stage fails on any other"}
