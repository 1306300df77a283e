# routing is judged here; timing on the routed wires is judged by the ECO and final stages, from extraction
check_run {placement power_grid routed route_violations clocked}

# markers left by the detailed router's passes, mended by the router's own finishing pass
proc mend_route {} {
    finish_route
}
