# Settings of each level that the flow builds. The stage scripts are the same for every level; what a level
# needs of its own stands here, under its name. pjc is release 1.0's macro, pjc3 the three-engine derivative,
# pjc3_56g its speed grade at 640 ps and pjc3_lp its power revision. The outline (rows and sites of the core) was
# derived from the first netlist of pjc and of pjc3 and is fixed since; the grade and the revision hold pjc3's as
# drop-ins, whatever their own netlists derive, and pjc and pjc3 hold their own, since the tone loops' dither
# logic came after the freeze. pjc and pjc3 take their signal pins from the tables of their first
# releases' layouts (pins_from), since the pin placer's result follows the netlist, so that each macro keeps its
# pins through a change of its logic. pjc3 places with SLVT and recovers threshold voltages after the routed repair
# (placement_slvt 1, vt_recovery 5), as its speed grade does: without them its tree left the engines' loop products
# 36 ps short at the tree's repair, launched behind deep clock-gate branches. vt_recovery_passes 0 sets no cap on the passes of the
# threshold-voltage recovery, vt_recovery_rvt 1 takes LVT logic on to RVT after it, and clock_root_buffers stand
# ahead of the root of the clk tree. pjc3_spare is the power revision laid out with spare cells (spares 1) and a
# setup reserve in ps on the paths into the port, configuration and register-block registers (eco_reserve); its
# tree, with the spares' clock gates, comes out late enough without the revision's root buffer;
# pjc3_predoff is a metal-only change on its routed database and keeps its settings. pjc3_compact is the power
# base in a smaller outline of its own, held at 290 rows of 2,940 sites (see the specification's compact
# derivative), with pjc3's pins in pjc3's order along each edge from its own pin table, region gates over the
# spare clock gates, and a placement density set from the row density of its bands; pjc3_compact_predoff is the
# first metal revision on its routed database and keeps its settings.
set level_settings {
    pjc {
        outline {334 3380}
        outline_held 1
        pins_from pjc
        utilization 0.63
        margin 1.08
        cdr_half 6.5
        placement_density 0.7
        placement_slvt 0
        vt_recovery 0
        vt_recovery_passes 400
        vt_recovery_rvt 0
        clock_root_buffers {}
        clock_max_slew 0
        spares 0
        spare_regions 0
        eco_reserve 0
    }
    pjc3 {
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
        clock_max_slew 0
        spares 0
        spare_regions 0
        eco_reserve 0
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
        clock_max_slew 0
        spares 0
        spare_regions 0
        eco_reserve 0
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
        clock_root_buffers {}
        clock_max_slew 45
        spares 0
        spare_regions 0
        eco_reserve 0
    }
}
dict set level_settings pjc3_spare [dict merge [dict get $level_settings pjc3_lp] {spares 1 eco_reserve 45 clock_root_buffers {}}]
dict set level_settings pjc3_predoff [dict get $level_settings pjc3_spare]
dict set level_settings pjc3_compact [dict merge [dict get $level_settings pjc3_spare] \
    {outline {290 2940} outline_held 1 pins_from pjc3_compact placement_density 0.78 spare_regions 1}]
dict set level_settings pjc3_compact_predoff [dict get $level_settings pjc3_compact]
if {![dict exists $level_settings $level]} {
    error "levels: no settings for level $level"
}

proc level_setting {name} {
    dict get $::level_settings $::level $name
}
