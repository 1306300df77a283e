source [file join [file dirname [info script]] setup.tcl]

# design: release 1.0's final database
read_db $::env(PJC_ECO_START)
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $root/flow/parasitics.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
source $root/flow/cells.tcl
source $root/flow/figures.tcl
set db [ord::get_db]
set block [ord::get_db_block]

# start cells
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
global_route -start_incremental

# edits
# The patch names layout pins by instance and pin, and every such net is looked up before the first edit.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] 1
    }
}
proc layout_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "freeze ECO: no instance $name in the layout"
    }
    return $inst
}
proc layout_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "freeze ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}
proc eco_boundary_port {label port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "freeze ECO: no net at port $port"
    }
    dict set ::eco_boundary $label [$bterm getNet]
}
proc eco_boundary_pin {label name pin} {
    set net [[layout_pin [layout_inst $name] $pin] getNet]
    if {$net eq "NULL"} {
        error "freeze ECO: $name/$pin is not connected"
    }
    dict set ::eco_boundary $label $net
}
proc eco_net {name} {
    odb::dbNet_create $::block $name
}
proc eco_inst {name master x y} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "freeze ECO: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    set unit [$::block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
    $inst setPlacementStatus PLACED
    lappend ::new_cells $name
}
proc eco_connect {name pin source label} {
    set iterm [layout_pin [layout_inst $name] $pin]
    if {$source eq "boundary"} {
        set net [dict get $::eco_boundary $label]
    } else {
        set net [$::block findNet $label]
    }
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
proc eco_clock {name sibling} {
    set net [[layout_pin [layout_inst $sibling] CLK] getNet]
    [layout_pin [layout_inst $name] CLK] connect $net
    touch $net
}
# a new scan flip-flop goes into the shift path just ahead of a chained register
proc eco_stitch {name before} {
    set inst [layout_inst $name]
    set next [layout_inst $before]
    set scan_in [layout_pin $next SI]
    set shift [$scan_in getNet]
    $scan_in disconnect
    [layout_pin $inst SI] connect $shift
    $scan_in connect [[layout_pin $inst QN] getNet]
    [layout_pin $inst SE] connect [[layout_pin $next SE] getNet]
    touch $shift
    touch [[layout_pin $inst QN] getNet]
    touch [[layout_pin $next SE] getNet]
}
proc eco_remove {name} {
    set inst [layout_inst $name]
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    lappend ::removed_cells $name
}

set new_cells {}
set removed_cells {}
source $build/freeze_patch.tcl
global_connect

# nets left with no pin
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
    }
}

# placement of the new cells, every start cell locked
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement -verbose

# routing of the nets whose pins changed
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        touch [$iterm getNet]
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $build/reports/freeze_congestion.rpt
detailed_route -output_drc $build/reports/freeze_route_drc_first.rpt -verbose 1
mend_route
write_db $build/eco_routed.odb

# repair on extracted wires
# Start cells are held and locked, so that repair buffers the new logic and its loads on the layout's nets rather
# than resizing a cell of release 1.0 or moving one to legalize a buffer beside it. The setup margin leaves room for
# the sign-off extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_figures $build/reports/freeze_before.rpt
write_timing $build/reports/freeze_before_timing.rpt
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
        $inst setPlacementStatus LOCKED
    }
}
repair_routed -setup_margin 10 -hold_margin 5
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

write_db $build/eco.odb
write_def $build/eco.def

# cells against the start, before fillers
set figures [open $build/reports/freeze_cells.rpt w]
puts $figures "cells from the patch: [llength $new_cells]"
puts $figures "start cells removed by the patch: [llength $removed_cells]"
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        incr added
    }
}
puts $figures "cells added in all: $added"
close $figures

# timing after
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_figures $build/reports/freeze.rpt
write_timing $build/reports/freeze_timing.rpt
