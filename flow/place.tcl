source [file join [file dirname [info script]] setup.tcl]

# design
read_db $build/floorplan.odb
read_sdc $root/constraints/pjc_func.sdc
source $root/flow/eco_reserve.tcl
source $root/flow/parasitics.tcl

# cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}
# flip-flops and clock gates stay LVT
set_dont_use {SDF*_ASAP7_75t_R DFF*_ASAP7_75t_R ICG*_ASAP7_75t_R}
# SLVT is kept for the repairs after the clock tree, since at placement it bought almost no slack for a large
# share of the cells. A level whose carry-save adders miss the clock at placement takes it here too, because
# their full adders come in one drive, which sizing cannot speed up.
if {![level_setting placement_slvt]} {
    set_dont_use {*_ASAP7_75t_SL}
}

# first placement, which orders the scan chains
global_placement -density [level_setting placement_density]
if {[level_setting spares]} {
    source $root/flow/spares.tcl
}
source $root/flow/scan_stitch.tcl

# port buffers
# scan_mode is held by case analysis, which buffer_ports skips, so its buffer is put in by name
buffer_ports
insert_buffer -net scan_mode -buffer_cell BUFx2_ASAP7_75t_L -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# timing-driven placement from the first one
global_placement -incremental -timing_driven -routability_driven -density [level_setting placement_density]
estimate_parasitics -placement
repair_design
repair_timing -setup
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
set_global_routing_layer_adjustment M2-M7 0.25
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
source $root/flow/figures.tcl
write_figures $build/reports/place.rpt
set figures [open $build/reports/place.rpt a]
puts $figures [format "on global routes: worst setup %.1f ps, total %.1f ps" $route_slack $route_total]
close $figures
report_design_area
