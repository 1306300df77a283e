# Core clock period of each level, in ps. The speed grade pjc3_56g runs the core at 28.125 GBd over 18
# (1.5625 GHz); the other levels at 26.5625 GBd over 18. Every other figure of the constraints that is one core
# period follows this one. The flow names the level in the environment (PJC_LEVEL), and each sign-off
# configuration names it in the variables of every mode, so that no level is timed at another's period.
set core_periods {pjc 678 pjc3 678 pjc3_56g 640 pjc3_lp 678 pjc3_spare 678 pjc3_predoff 678 pjc3_compact 678 pjc3_compact_predoff 678}
if {[info exists ::PJC_LEVEL]} {
    set core_level $::PJC_LEVEL
} elseif {[info exists ::env(PJC_LEVEL)]} {
    set core_level $::env(PJC_LEVEL)
} else {
    error "constraints: PJC_LEVEL names no level"
}
if {![dict exists $core_periods $core_level]} {
    error "constraints: no core period for level $core_level"
}
set core_period [dict get $core_periods $core_level]
