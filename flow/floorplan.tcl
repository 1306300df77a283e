source [file join [file dirname [info script]] setup.tcl]

# design
source $root/flow/lef.tcl
read_verilog $build/synth.v
link_design $top
read_sdc $root/constraints/pjc_func.sdc
source $root/flow/parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/floorplan.rpt w]

proc note {text} {
    puts $text
    puts $::report $text
}

proc area_of {master} {
    expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

# core area from the scan netlist
set target_utilization [level_setting utilization]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_distance 25.0
set row_height 0.27
set site_width 0.054
set logic_area 0.0
set flop_area 0.0
set scan_flop_area 0.0
set macro_area 0.0
set logic_count 0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
        incr macro_count
    } elseif {[regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
        set flop_area [expr {$flop_area + [area_of $master]}]
        set scan_flop_area [expr {$scan_flop_area + [area_of [$db findMaster SDFHx${drive}_$flavour]]}]
        incr flop_count
    } else {
        set logic_area [expr {$logic_area + [area_of $master]}]
        incr logic_count
    }
}

# The die is 2:1 with a margin round the core, so the core is 2 H + 2 m wide for a height H.
# Taps stand two tap distances apart in a row, staggered between rows, with an end cap at each end.
set margin [level_setting margin]
set placed_area [expr {$logic_area + $scan_flop_area + $macro_area}]
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_area [expr {($placed_area + $tap_area) / $target_utilization}]
    set height [expr {(sqrt(4 * $margin * $margin + 8 * $core_area) - 2 * $margin) / 4}]
    set taps [expr {$height / $row_height * (($height + $margin) / $tap_distance + 2)}]
    set tap_area [expr {$taps * [area_of $tap_master]}]
}
set rows [expr {2 * round($height / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round(2 * ($core_height + $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]

note "core area from the netlist"
note [format "  logic cells        %6d  %9.1f um2" $logic_count $logic_area]
note [format "  flip-flops         %6d  %9.1f um2 (DFFHQN) -> %9.1f um2 (SDFH)" \
    $flop_count $flop_area $scan_flop_area]
note [format "  macros             %6d  %9.1f um2" $macro_count $macro_area]
note [format "  taps (estimate)    %6.0f  %9.1f um2" $taps $tap_area]
note [format "  total                      %9.1f um2 / %.2f = %.1f um2" \
    [expr {$placed_area + $tap_area}] $target_utilization $core_area]
note [format "  core               %d rows x %d sites = %.3f x %.3f um, %.1f um2" \
    $rows $sites $core_width $core_height [expr {$core_width * $core_height}]]

# The outline is fixed at RTL freeze, so a netlist that derives another one stops the floorplan instead of
# moving every macro and pin.
# A drop-in grade keeps another level's outline whatever its netlist derives, and starts above that utilization.
lassign [level_setting outline] fixed_rows fixed_sites
if {$rows != $fixed_rows || $sites != $fixed_sites} {
    if {![level_setting outline_held]} {
        close $report
        error "the netlist derives $rows rows of $sites sites, and the outline of $level is fixed at $fixed_rows rows of $fixed_sites sites"
    }
    note [format "  outline held at %d rows of %d sites (the netlist derives %d rows of %d sites at %.2f)" \
        $fixed_rows $fixed_sites $rows $sites $target_utilization]
    set rows $fixed_rows
    set sites $fixed_sites
    set core_height [expr {$rows * $row_height}]
    set core_width [expr {$sites * $site_width}]
}

# outline
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# bands, from the south edge of the core
set strip_top [expr {$core_y0 + 0.1 * $core_height}]
set centre_line [expr {$core_y0 + 0.5 * $core_height}]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
# the CDR ports take 13 um in the middle of the north edge
set cdr_half [level_setting cdr_half]
note [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.2f, %.2f)" \
    [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}] $core_width $core_height $core_x0 $core_y0]
note [format "bands: south strip %.2f to %.2f, south %.2f to %.2f, north %.2f to %.2f um" \
    $core_y0 $strip_top $strip_top $centre_line $centre_line $core_y1]

source $root/flow/macros.tcl

# taps
tapcell -distance $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

source $root/flow/pdn.tcl
source $root/flow/pins.tcl

# routing layers
source $root/flow/layers.tcl

source $root/flow/scan_swap.tcl

# figures
set tap_count 0
set tap_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {$master eq $tap_master} {
        incr tap_count
        set tap_area [expr {$tap_area + [area_of $master]}]
    }
}
set short_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] < 14 * $dbu} {
        incr short_rows
    }
}
note [format "taps %d (%.1f um2), rows %d, row pieces under 14 um %d" \
    $tap_count $tap_area [llength [$block getRows]] $short_rows]
note [format "utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
close $report

report_design_area
write_db $build/floorplan.odb
write_def $build/floorplan.def
