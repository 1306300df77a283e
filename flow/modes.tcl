# sign-off modes at both corners
# Hold repair then also covers the shift paths into the scan inputs and the reset bypass of capture.
set modes {func capture shift}
foreach mode $modes {
    read_sdc -mode $mode $root/constraints/pjc_$mode.sdc
}
# The flow leaves scan_en free in shift mode, where the sign-off constraints hold it at 1. The timer shows no
# slew on a net that is constant in every mode, so the repairs could not see the scan enable tree, which
# toggles between shift and capture (sign-off found 9 of its pins at 375 ps against 320 in R8). Free, it is
# timed as a data input at the shift period, and its tree gets slew and capacitance repair.
# Its input delay counts from clk, and in this mode it is no crossing into hclk, whose registers it reaches too.
set_mode shift
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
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
