# routing is judged here; timing on the routed wires is judged by the ECO and final stages, from extraction
check_run {placement power_grid routed route_violations clocked}
