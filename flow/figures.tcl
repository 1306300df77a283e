# stage figures: slack by scene, cells, threshold voltages and area
proc write_figures {path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $path w]
    set scenes [expr {[info exists ::scenes] ? $::scenes : {}}]
    if {![llength $scenes]} {
        puts $report [format "%-12s worst setup %8.1f ps, total %9.1f ps, worst hold %7.1f ps" default \
            [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
    }
    foreach scene $scenes {
        puts $report [format "%-12s worst setup %8.1f ps, total %9.1f ps, worst hold %7.1f ps" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene]]
    }
    set cells 0
    set slvt 0
    set hold_buffers 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set type [$master getType]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {$type eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } elseif {[string match CORE* $type] && $type ne "CORE_SPACER" && ![regexp {^(FILLER|DECAP)} [$master getName]]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
            if {[string match hold* [$inst getName]]} {
                incr hold_buffers
            }
        }
    }
    set core [expr {[[$block getCoreArea] area] / double($dbu * $dbu)}]
    puts $report [format "cells %d (no taps, fill or macros), SLVT %d (%.1f%%), hold buffers %d" \
        $cells $slvt [expr {100.0 * $slvt / $cells}] $hold_buffers]
    puts $report [format "cell area %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
        $cell_area $tap_area $macro_area $core [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core}]]
    close $report
}

# paths, skew and limits
proc write_timing {path} {
    report_clock_skew > $path
    report_clock_skew -hold >> $path
    report_checks -path_delay max -group_path_count 10 -format end >> $path
    report_checks -path_delay min -group_path_count 10 -format end >> $path
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $path
}
