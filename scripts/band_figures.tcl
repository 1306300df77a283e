# Row density and routing congestion by band of a layout database: the south strip (the core's lowest tenth), the
# south band (up to the centre line) and the north band, as the floorplan draws them.
# Row density is the standard cells' area (taps included, fill left out) over the area of the rows, which the
# floorplan cut round the macros and their halos; a cell counts in the band that holds its lower edge. With
# PJC_BAND_ROUTE set to 1 the nets are routed globally as at placement (M2 to M7 at the placement's layer
# adjustment) and each band gets the tracks used over the tracks available by layer from the router's grid cells,
# the number of grid cells over 90% and over 100% of their capacity, and its fullest grid cell.
# Environment: PJC_BAND_DB (database), PJC_BAND_OUT (report), PJC_BAND_ROUTE (0 or 1), PJC_BAND_RUN (run name),
# and PJC_BAND_MAX, a bound in percent on every band's density, which stops the script where a band exceeds it.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

foreach name {PJC_BAND_DB PJC_BAND_OUT PJC_BAND_ROUTE PJC_BAND_RUN} {
    if {![info exists ::env($name)]} {
        error "band_figures: $name is not set"
    }
}
read_db $::env(PJC_BAND_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set y0 [$core yMin]
set height [expr {[$core yMax] - $y0}]
# band edges on whole rows, as the floorplan's 10% and 50% fall on rows of this outline
set bands [list \
    strip $y0 [expr {$y0 + round(0.1 * $height)}] \
    south [expr {$y0 + round(0.1 * $height)}] [expr {$y0 + round(0.5 * $height)}] \
    north [expr {$y0 + round(0.5 * $height)}] [$core yMax]]

proc band_of {y} {
    foreach {name low high} $::bands {
        if {$y >= $low && $y < $high} {
            return $name
        }
    }
    error "band_figures: y = $y lies in no band"
}

set out [open $::env(PJC_BAND_OUT) w]
puts $out "# band figures of $::env(PJC_BAND_DB), run $::env(PJC_BAND_RUN), written by scripts/band_figures.tcl"
foreach {name low high} $bands {
    set row_area($name) 0.0
    set cell_area($name) 0.0
    set cell_count($name) 0
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    set name [band_of [$box yMin]]
    set row_area($name) [expr {$row_area($name) + $area}]
}
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        incr fill
        continue
    }
    set box [$inst getBBox]
    set name [band_of [$box yMin]]
    set cell_area($name) [expr {$cell_area($name) + [$box dx] * double([$box dy]) / ($dbu * $dbu)}]
    incr cell_count($name)
}
puts $out [format "%-6s %9s %9s %10s %10s %8s" band from_um to_um rows_um2 cells_um2 density]
set total_rows 0.0
set total_cells 0.0
foreach {name low high} $bands {
    puts $out [format "%-6s %9.3f %9.3f %10.1f %10.1f %7.1f%%" $name [expr {$low / double($dbu)}] \
        [expr {$high / double($dbu)}] $row_area($name) $cell_area($name) [expr {100.0 * $cell_area($name) / $row_area($name)}]]
    set total_rows [expr {$total_rows + $row_area($name)}]
    set total_cells [expr {$total_cells + $cell_area($name)}]
}
puts $out [format "%-6s %9s %9s %10.1f %10.1f %7.1f%%" total "" "" $total_rows $total_cells [expr {100.0 * $total_cells / $total_rows}]]
puts $out "fill and decap cells left out: $fill"

# a bound on every band's density, where the level sets one
set over {}
if {[info exists ::env(PJC_BAND_MAX)] && $::env(PJC_BAND_MAX) ne ""} {
    foreach {name low high} $bands {
        set density [expr {100.0 * $cell_area($name) / $row_area($name)}]
        if {$density > $::env(PJC_BAND_MAX)} {
            lappend over [format "%s %.1f%%" $name $density]
        }
    }
    puts $out "bound: every band at most $::env(PJC_BAND_MAX)%: [expr {[llength $over] ? "FAIL, [join $over {, }]" : "PASS"}]"
}

if {$::env(PJC_BAND_ROUTE)} {
    source $root/flow/layers.tcl
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -allow_congestion
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        error "band_figures: global routing left no grid"
    }
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    puts $out ""
    puts $out [format "congestion by band: tracks used over tracks available, grid cells of %.2f um" \
        [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]]
    puts $out [format "%-6s %-5s %9s %9s %7s %7s %7s %6s" band layer capacity usage usage over90 over100 peak]
    foreach layer_name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $layer_name]
        foreach {name low high} $bands {
            set capacity($name) 0
            set usage($name) 0
            set over90($name) 0
            set over100($name) 0
            set peak($name) 0.0
        }
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set y [lindex $ys $j]
            if {$y < $y0 || $y >= [$core yMax]} {
                continue
            }
            set name [band_of $y]
            for {set i 0} {$i < [llength $xs]} {incr i} {
                set cap [$grid getCapacity $layer $i $j]
                set use [$grid getUsage $layer $i $j]
                incr capacity($name) [expr {int($cap)}]
                incr usage($name) [expr {int($use)}]
                if {$cap > 0} {
                    set share [expr {$use / double($cap)}]
                    if {$share > 0.9} { incr over90($name) }
                    if {$share > 1.0} { incr over100($name) }
                    if {$share > $peak($name)} { set peak($name) $share }
                } elseif {$use > 0} {
                    incr over100($name)
                }
            }
        }
        foreach {name low high} $bands {
            puts $out [format "%-6s %-5s %9d %9d %6.1f%% %7d %7d %5.0f%%" $name $layer_name $capacity($name) \
                $usage($name) [expr {$capacity($name) ? 100.0 * $usage($name) / $capacity($name) : 0.0}] \
                $over90($name) $over100($name) [expr {100.0 * $peak($name)}]]
        }
    }
}
close $out
puts "band_figures: written $::env(PJC_BAND_OUT)"
if {[llength $over]} {
    error "band_figures: over the bound of $::env(PJC_BAND_MAX)%: [join $over {, }]"
}
