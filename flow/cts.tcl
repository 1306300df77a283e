source [file join [file dirname [info script]] setup.tcl]

# design
read_db $build/place.odb
source $root/flow/modes.tcl
source $root/flow/eco_reserve.tcl
source $root/flow/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cells
source $root/flow/cells.tcl

# The clock is routed on M5 and above, whose wire has about a third of the resistance of the platform's estimate.
set_wire_rc -clock -layer M5

proc centre_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock gates at the middle of their loads
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set points {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend points [centre_of $iterm]
        }
    }
    if {![llength $points]} {
        continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set box [$inst getBBox]
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    incr gates
}
puts "clock gates moved to the middle of their loads: $gates"
detailed_placement

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a tree of their own that is clocked well ahead of the registers, so
# their clock pins are hung on the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set port [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
        if {[llength $port] && [get_property [lindex $port 0] is_clock] && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}

# tree
set tree_slew {}
if {[level_setting clock_max_slew] > 0} {
    set tree_slew [list -max_slew [level_setting clock_max_slew]]
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -max_skew 30 -apply_ndr none {*}$tree_slew

# A drop-in whose tree comes out earlier than that of the macro it replaces gets buffers ahead of the root, beside
# it, so that its port registers see the clock when the chip expects them to.
set root_stages 0
foreach master [level_setting clock_root_buffers] {
    set root_net [[$block findBTerm clk] getNet]
    set root_load [[lindex [$root_net getITerms] 0] getInst]
    lassign [centre_of $root_load] x y
    insert_buffer -net [$root_net getName] -buffer_cell $master -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_root_delay_$root_stages -net_name clock_root_$root_stages
    foreach iterm [$root_net getITerms] {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
    }
    incr root_stages
}
puts "clock root stages added ahead of the tree: $root_stages"

# Each SRAM clock pin joins the leaf net of its own branch whose driver stands nearest, so that it is clocked
# with the registers around it. A branch without registers, such as a bank's own gate, keeps its net.
proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}
}
set sram_clock_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_clocks 0
foreach entry $macro_clocks {
    lassign $entry pin branch
    lassign [centre_of $pin] x y
    set best $branch
    set best_distance inf
    set pending [list $branch]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {[is_register_clock $iterm]} {
                set leaf 1
            } elseif {[string match {BUF*} [[$load getMaster] getName]]} {
                lappend pending [[$load findITerm Y] getNet]
            }
        }
        if {$leaf} {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    lassign [centre_of [$iterm getInst]] driver_x driver_y
                    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                    if {$distance < $best_distance} {
                        set best $net
                        set best_distance $distance
                    }
                }
            }
        }
    }
    # a buffer of its own beside the pin keeps the 25 fF pin and its wire off the leaf's slew
    set buffer [odb::dbInst_create $block $sram_clock_master "sram_clock_buffer_$sram_clocks"]
    set pin_net [odb::dbNet_create $block "sram_clock_$sram_clocks"]
    $pin_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $pin_net
    $pin connect $pin_net
    $buffer setLocation [expr {$x - 2 * $dbu}] $y
    $buffer setPlacementStatus PLACED
    incr sram_clocks
    puts [format "%-60s on %s" "[[$pin getInst] getName]/[[$pin getMTerm] getName]" [$best getName]]
}
detailed_placement
global_connect

# trunk rule
# The nets from the clock port down to the last buffer ahead of the gates and leaves carry the whole clock across
# the die, so they get double width and spacing.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
set trunks 0
foreach clock {clk hclk} {
    set pending [list [[$block findBTerm $clock] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set branches {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {![string match BUF* [[$load getMaster] getName]]} {
                set branches {}
                break
            }
            lappend branches [[$load findITerm Y] getNet]
        }
        if {[llength $branches]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
            lappend pending {*}$branches
        }
    }
}
puts "clock trunk nets with the double rule: $trunks"

# port budgets from the tree
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $root/flow/eco_reserve.tcl
estimate_parasitics -placement

# SRAM clock pins to the arrival that their hold and setup slack ask for, and scan chains by clock arrival
source $root/flow/sram_clocks.tcl
source $root/flow/scan_order.tcl
report_clock_skew > $build/reports/cts_skew.rpt
report_cts -out_file $build/reports/cts_tree.rpt

# the tree before repair, for the hold and clock-tree records
write_db $build/cts_tree.odb

# hold before repair
report_checks -path_delay min -group_path_count 100000 -slack_max 0 -format end > $build/reports/cts_hold_before.rpt

# Spare flip-flops and their clock gates were left free for the tree builder and the chain order. Any that it
# resized goes back to the spare plan's cell, and every spare is held from here on, as the spare gates are.
set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    foreach {pattern planned} {spare_*_gate_* ICGx1_ASAP7_75t_L spare_*_flop_* SDFHx1_ASAP7_75t_L} {
        if {[string match $pattern $name] && [[$inst getMaster] getName] ne $planned} {
            $inst swapMaster [[ord::get_db] findMaster $planned]
            incr restored
        }
    }
    $inst setDoNotTouch 1
}
puts "spares restored to their planned cells after the tree: $restored"

# repair at SS and FF
# The SRAM inputs need 50 ps of hold, which the buffers beside their pins give, in the room left at the floorplan.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $build/cts.odb
write_def $build/cts.def

# reports
estimate_parasitics -placement
source $root/flow/figures.tcl
write_figures $build/reports/cts.rpt
write_timing $build/reports/cts_timing.rpt
report_design_area
