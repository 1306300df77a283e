# Region gates over the spare flip-flops' clock gates
# The grid clusters are grouped by their tile into regions of 3 x 2 tiles, and each register-block cluster is a region
# of its own. A region has a scan flip-flop on the free clock that registers its domain's reset, an inverter after
# it (the flip-flop has only an inverted output) that drives the enable of the region gate and of every spare
# clock gate in the region, the region gate itself, whose output clocks those spare gates, and a tie-high cell by
# which a metal-only change opens the region alone. The gate is open in reset and in shift and closed in function.
# Taking the enables from a local register keeps the reset port's half-period budget in capture off them.
set region_columns 4
set region_rows 3
set region_tile_x [expr {([$core xMax] - [$core xMin]) / double($region_columns)}]
set region_tile_y [expr {([$core yMax] - [$core yMin]) / double($region_rows)}]

# spare clock gates by region
set region_clocks [dict create]
set region_gates [dict create]
foreach inst [$spare_block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z_]+?[0-9]+)_gate_[0-9]+$} $name -> cluster]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {[string match r* $cluster]} {
        set region $cluster
        set clock hclk
    } else {
        # a grid cluster goes by its tile, an added one by where it stands
        scan [string range $cluster 1 end] %d index
        if {$index < $columns * $rows} {
            set column [expr {($index % $columns) * $region_columns / $columns}]
            set row [expr {($index / $columns) * $region_rows / $rows}]
        } else {
            set column [expr {min($region_columns - 1, int(($x - [$core xMin]) / $region_tile_x))}]
            set row [expr {min($region_rows - 1, int(($y - [$core yMin]) / $region_tile_y))}]
        }
        set region [format k%02d [expr {$row * $region_columns + $column}]]
        set clock clk
    }
    dict set region_clocks $region $clock
    dict lappend region_gates $region $inst
}

set region_map [open $build/spare_regions.tsv w]
puts $region_map "# spare clock gates by region, written by flow/spare_regions.tcl"
puts $region_map "region\tclock\tgates"
foreach region [lsort [dict keys $region_gates]] {
    set clock [dict get $region_clocks $region]
    set gates [dict get $region_gates $region]
    set clock_net [[$spare_block findBTerm $clock] getNet]

    # at the middle of the region's spare gates, off the macros
    set x 0
    set y 0
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        set x [expr {$x + $gate_x}]
        set y [expr {$y + $gate_y}]
    }
    lassign [spare_free_point [expr {$x / [llength $gates]}] [expr {$y / [llength $gates]}]] x y
    if {![info exists spare_cursor($region)]} {
        set spare_cursor($region) [list $x $y 0]
    }

    set copy [spare_cell $region SDFHx1 region_copy]
    set copy_out [odb::dbNet_create $spare_block "spare_${region}_region_state"]
    [$copy findITerm CLK] connect $clock_net
    [$copy findITerm D] connect [dict get $spare_resets $clock]
    [$copy findITerm SE] connect $spare_scan_enable
    [$copy findITerm QN] connect $copy_out

    set enable [odb::dbNet_create $spare_block "spare_${region}_region_enable"]
    set invert [spare_cell $region INVx2 region_invert]
    [$invert findITerm A] connect $copy_out
    [$invert findITerm Y] connect $enable

    set region_clock [odb::dbNet_create $spare_block "spare_${region}_region_clock"]
    set gate [spare_cell $region ICGx1 region_gate]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm ENA] connect $enable
    [$gate findITerm SE] connect $spare_scan_enable
    [$gate findITerm GCLK] connect $region_clock
    spare_cell $region TIEHIx1 region_open

    foreach spare_gate $gates {
        [$spare_gate findITerm CLK] disconnect
        [$spare_gate findITerm CLK] connect $region_clock
        [$spare_gate findITerm ENA] disconnect
        [$spare_gate findITerm ENA] connect $enable
    }
    puts $region_map "$region\t$clock\t[join [lmap spare_gate $gates {$spare_gate getName}] ,]"
}
close $region_map
puts "spares: [dict size $region_gates] region gates over [llength [concat {*}[dict values $region_gates]]] spare clock gates"
