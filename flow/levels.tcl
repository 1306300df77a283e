# Settings of each level that the flow builds. The stage scripts are the same for every level; what a level
# needs of its own stands here, under its name. pjc is release 1.0's macro, pjc3 the three-engine derivative and
# pjc3_56g its speed grade at 640 ps. The outline (rows and sites of the core) was derived from the first netlist of
# pjc and of pjc3 and is fixed since; the grade holds pjc3's as a drop-in, whatever its own netlist derives.
set level_settings {
    pjc {
        outline {334 3380}
        outline_held 0
        pins_from {}
        utilization 0.63
        margin 1.08
        cdr_half 6.5
        placement_density 0.7
        placement_slvt 0
        vt_recovery 0
    }
    pjc3 {
        outline {308 3120}
        outline_held 0
        pins_from {}
        utilization 0.63
        margin 1.08
        cdr_half 6.5
        placement_density 0.7
        placement_slvt 0
        vt_recovery 0
    }
    pjc3_56g {
        outline {308 3120}
        outline_held 1
        pins_from pjc3
        utilization 0.63
        margin 1.08
        cdr_half 6.5
        placement_density 0.7
        placement_slvt 1
        vt_recovery 5
    }
}
if {![dict exists $level_settings $level]} {
    error "levels: no settings for level $level"
}

proc level_setting {name} {
    dict get $::level_settings $::level $name
}
