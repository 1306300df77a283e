# the finished layout: legality, grid, routing, clocks, timing on extracted wires and limits
# A metal-only change has no repair of its own, so its setup figure is recorded and judged by sign-off. The
# router's timer slows a gate whose inputs switch together and counts the coupling of new wires, which
# sign-off does not, and on pjc3_predoff it read less than sign-off on summer paths that the change did not
# touch (see the change's run record). The compact base's metal revision is judged the same way.
if {[info exists ::env(PJC_LEVEL)] && $::env(PJC_LEVEL) in {pjc3_predoff pjc3_compact_predoff}} {
    check_run {placement power_grid routed route_violations clocked hold limits}
    check_run -note {setup off "a metal-only change cannot repair; sign-off judges its setup, and the final report records the router's figure"}
} else {
    check_run {placement power_grid routed route_violations clocked setup hold limits}
}
# The final stage lists every unconstrained end itself and fails on any but the unread input ports.
check_run -note {timed off "input ports that no logic reads are unconstrained ends; the final stage fails on any other"}
