source [file join [file dirname [info script]] setup.tcl]

# design
read_db $build/cts.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $root/flow/eco_reserve.tcl
source $root/flow/parasitics.tcl

# cells
source $root/flow/cells.tcl

# global route
set_global_routing_layer_adjustment M2-M7 0.25
global_route -verbose -congestion_report_file $build/reports/route_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
set timing $build/reports/route_timing.rpt
report_worst_slack -max > $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> $timing
report_tns -max >> $timing
report_worst_slack -min >> $timing

# detailed route
detailed_route -output_drc $build/reports/route_drc_first.rpt -verbose 1
# the last few markers of the router's passes get a pass of their own
mend_route
drt::check_drc -output_file $build/reports/route_drc.rpt
write_db $build/route.odb
write_def $build/route.def
