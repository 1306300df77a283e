# Settings of each level that the flow builds. The stage scripts are the same for every level; what a level
# needs of its own stands here, under its name. pjc is release 1.0's macro and pjc3 the three-engine derivative.
# The outline (rows and sites of the core) was derived from each level's first netlist and is fixed since.
set level_settings {
    pjc {
        outline {334 3380}
        utilization 0.63
        margin 1.08
        cdr_half 6.5
        placement_density 0.7
    }
    pjc3 {
        outline {308 3120}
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
