# sign-off modes at both corners
# Hold repair then also covers the shift paths into the scan inputs and the reset bypass of capture.
set modes {func capture shift}
foreach mode $modes {
    read_sdc -mode $mode $root/constraints/pjc_$mode.sdc
}
if {![info exists scenes]} {
    foreach view $views(FF) {
        read_liberty $view
    }
    set scenes {}
    foreach mode $modes {
        foreach corner {SS FF} {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $views($corner) $macro_views]
            lappend scenes ${mode}_$corner
        }
    }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach mode $modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
set_mode func
