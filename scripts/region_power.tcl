# Power of each spare region in one load, closed as the load runs it and reopened: the region's own cells (reset
# register, inverter, region gate, tie-high), and the region gate with the clock buffers under it and its spare
# clock gates, whose difference between open and closed (the gate books its output net's switching) is the cost
# of reopening the region. To
# reopen a region, every pin from the region gate's output down to the spare gates' clock pins is given the
# activity of the region gate's clock pin, as a metal-only change that ties the gate open would give them.
set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {PJC_POWER_DEF PJC_POWER_PARASITICS PJC_POWER_ACTIVITY PJC_REGION_POWER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "region_power: $name is not set"
    }
}
source [file join [file dirname [info script]] power_design.tcl]
set block [ord::get_db_block]
set scene [sta::cmd_scene]

proc sta_pin {iterm} {
    get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# regions, their cells and the tree under each gate
set regions {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_region_gate$} [$inst getName] -> region]} {
        lappend regions $region
    }
}
set regions [lsort $regions]
if {![llength $regions]} {
    error "region_power: the layout has no region gate"
}
set open_pins {}
set open_density {}
foreach region $regions {
    set gate [$block findInst spare_${region}_region_gate]
    set region_gate($region) $gate
    set region_cells($region) {}
    foreach cell {region_copy region_invert region_gate region_open} {
        set inst [$block findInst spare_${region}_$cell]
        if {$inst eq "NULL"} {
            error "region_power: spare_${region}_$cell is missing"
        }
        lappend region_cells($region) $inst
    }
    set region_tree($region) {}
    set region_spares($region) {}
    set pins [list [$gate findITerm GCLK]]
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                lappend pins $iterm
                if {[string match ICG* $master]} {
                    lappend region_spares($region) $inst
                } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                    lappend region_tree($region) $inst
                    set output [$inst findITerm Y]
                    lappend pins $output
                    lappend next [$output getNet]
                } else {
                    error "region_power: [$inst getName] ($master) under the gate of region $region"
                }
            }
        }
        set front $next
    }
    if {![llength $region_spares($region)]} {
        error "region_power: no spare clock gate under the gate of region $region"
    }
    set clock_activity [get_property [sta_pin [$gate findITerm CLK]] activity]
    foreach pin $pins {
        lappend open_pins [sta_pin $pin]
        lappend open_density [lindex $clock_activity 0]
    }
}

proc region_power {insts} {
    set sum {0.0 0.0 0.0}
    foreach inst $insts {
        set power [sta::instance_power [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $::scene]
        set sum [lmap a $sum b [lrange $power 0 2] {expr {$a + $b}}]
    }
    return $sum
}

# closed, as the load runs
foreach region $regions {
    set closed_region_cells($region) [region_power $region_cells($region)]
    set closed_rest($region) [region_power [concat [list $region_gate($region)] $region_tree($region) $region_spares($region)]]
}

# reopened, each region's tree switching with its clock
foreach pin $open_pins density $open_density {
    sta::set_power_pin_activity $pin $density 0.5
}
set out [open $::env(PJC_REGION_POWER) w]
puts $out "region\tspare_gates\ttree_cells\tregion_cells_mw\tclosed_gate_tree_spares_mw\topen_gate_tree_spares_mw\treopening_mw"
set total_cells 0.0
foreach region $regions {
    set open_rest [region_power [concat [list $region_gate($region)] $region_tree($region) $region_spares($region)]]
    set cells_mw [expr {1e3 * [tcl::mathop::+ {*}$closed_region_cells($region)]}]
    set closed_mw [expr {1e3 * [tcl::mathop::+ {*}$closed_rest($region)]}]
    set open_mw [expr {1e3 * [tcl::mathop::+ {*}$open_rest]}]
    puts $out [format "%s\t%d\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $region [llength $region_spares($region)] [llength $region_tree($region)] \
        $cells_mw $closed_mw $open_mw [expr {$open_mw - $closed_mw}]]
    set total_cells [expr {$total_cells + $cells_mw}]
}
close $out
puts [format "region_power: %d regions, their own cells %.4f mW, written to %s" [llength $regions] $total_cells \
    $::env(PJC_REGION_POWER)]
