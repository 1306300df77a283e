source [file join [file dirname [info script]] setup.tcl]

# design
read_db $build/route.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $root/flow/eco_reserve.tcl
source $root/flow/parasitics.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# cells
source $root/flow/cells.tcl

# timing before
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source $root/flow/figures.tcl
write_figures $build/reports/eco_before.rpt
write_timing $build/reports/eco_before_timing.rpt

# repair on extracted wires
# The router's own repair loop extracts, repairs, routes the changed nets again and undoes rounds that lose.
# Setup keeps 3 ps and hold 5 ps in hand for the sign-off extraction.
repair_routed -setup_margin 3 -hold_margin 5

# threshold voltages
# The repair before detailed routing sizes all cells together, and near the clock it spends SLVT on paths that
# have slack to spare. A level that sets a margin here gets those cells back to LVT, down to that margin.
if {[level_setting vt_recovery] > 0} {
    source $root/flow/vt_recovery.tcl
}

write_db $build/eco.odb
write_def $build/eco.def

# timing after
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_figures $build/reports/eco.rpt
write_timing $build/reports/eco_timing.rpt
