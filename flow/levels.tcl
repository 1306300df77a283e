# Settings of each level that the flow builds. The stage scripts are the same for every level; what a level
# needs of its own stands here, under its name. pjc is release 1.0's macro and pjc3 the three-engine derivative,
# whose outline is derived by pjc's rule from its own netlist.
set level_settings {
    pjc {
        utilization 0.63
        margin 1.08
        cdr_half 6.5
        placement_density 0.7
    }
    pjc3 {
        utilization 0.63
        margin 1.08
        cdr_half 6.5
        placement_density 0.7
    }
}
if {![dict exists $level_settings $level]} {
    error "levels: no settings for level $level"
}

proc level_setting {name} {
    dict get $::level_settings $::level $name
}
