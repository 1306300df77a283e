# Settings of each level that the flow builds. The stage scripts are the same for every level; what a level
# needs of its own stands here, under its name. pjc is release 1.0's macro, pjc3 the three-engine derivative,
# pjc3_56g its speed grade at 640 ps and pjc3_lp its power revision. The outline (rows and sites of the core) was
# derived from the first netlist of pjc and of pjc3 and is fixed since; the grade and the revision hold pjc3's as
# drop-ins, whatever their own netlists derive. vt_recovery_passes 0 sets no cap on the passes of the
# threshold-voltage recovery, vt_recovery_rvt 1 takes LVT logic on to RVT after it, and clock_root_buffers stand
# ahead of the root of the clk tree.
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
        vt_recovery_passes 400
        vt_recovery_rvt 0
        clock_root_buffers {}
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
        vt_recovery_passes 400
        vt_recovery_rvt 0
        clock_root_buffers {}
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
        vt_recovery_passes 400
        vt_recovery_rvt 0
        clock_root_buffers {}
    }
    pjc3_lp {
        outline {308 3120}
        outline_held 1
        pins_from pjc3
        utilization 0.63
        margin 1.08
        cdr_half 6.5
        placement_density 0.7
        placement_slvt 0
        vt_recovery 5
        vt_recovery_passes 0
        vt_recovery_rvt 1
        clock_root_buffers {BUFx16f_ASAP7_75t_L}
    }
}
if {![dict exists $level_settings $level]} {
    error "levels: no settings for level $level"
}

proc level_setting {name} {
    dict get $::level_settings $::level $name
}
