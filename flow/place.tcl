source [file join [file dirname [info script]] setup.tcl]

# design
read_db $build/floorplan.odb
read_sdc $root/constraints/pjc_func.sdc
source $root/flow/parasitics.tcl

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
# flip-flops and clock gates stay LVT
set_dont_use {SDF*_ASAP7_75t_R DFF*_ASAP7_75t_R ICG*_ASAP7_75t_R}
# SLVT is kept for the repairs after the clock tree, since at placement it bought almost no slack for a large
# share of the cells
set_dont_use {*_ASAP7_75t_SL}

# placement
# Each scan input gets a tie cell of its own until the chains are stitched, because one tie for all of them
# misses the slew limit.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
global_placement -timing_driven -routability_driven -density 0.7
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb
write_def $build/place.def

# supply drop at the default activity
analyze_power_grid -net VDD
analyze_power_grid -net VSS

# routability estimate
set_global_routing_layer_adjustment M1-M7 0.25
global_route -verbose -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
estimate_parasitics -global_routing
set route_slack [sta::worst_slack -max]
set route_total [sta::total_negative_slack -max]

# timing with placement parasitics
estimate_parasitics -placement
set timing $build/reports/place_timing.rpt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 20 -format end >> $timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -violators >> $timing

# figures
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells 0
set ties 0
set slvt 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
        if {[string match TIE* [$master getName]]} {
            incr ties
        }
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set figures [open $build/reports/place.rpt w]
puts $figures [format "worst setup slack %.1f ps, total %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $figures [format "worst hold slack %.1f ps" [sta::worst_slack -min]]
puts $figures [format "worst setup slack on global routes %.1f ps, total %.1f ps" $route_slack $route_total]
puts $figures [format "cells %d (no taps or macros), of which tie cells %d, SLVT %d (%.1f%%)" \
    $cells $ties $slvt [expr {100.0 * $slvt / $cells}]]
puts $figures [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $cell_area * $dbu * $dbu / [$core area]}]]
close $figures
report_design_area
