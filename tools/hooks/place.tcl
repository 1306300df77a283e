# legality, the supply grid and setup; hold and clock pulse widths wait for the clock tree
# A level with spare cells has untimed ends by design, the spare flip-flops' tied data inputs, which the final
# stage lists by name.
if {[info exists ::env(PJC_LEVEL)] && $::env(PJC_LEVEL) in {pjc3_spare pjc3_predoff pjc3_compact}} {
    check_run {placement power_grid setup}
    check_run -note {timed off "the spare flip-flops' tied data inputs are untimed ends; the final stage fails on any other"}
} else {
    check_run {placement power_grid timed setup}
}
