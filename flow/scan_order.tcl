# Scan chain order by clock arrival
#
# Sourced by the clock tree stage once the tree stands, with the modes read and the wires estimated.
#
# The chains were stitched after global placement, by location alone. A shift path from a register into one
# on another leaf of the tree needs hold delay, since the two clock paths part above the leaf and on-chip
# variation counts on both below that point, and more where the capturing leaf is clocked later;
# before repair these were most of the shift paths that needed any. Each chain keeps its registers, its ends and
# so its ports, length and parity. The registers between the ends are taken a leaf at a time (the registers of
# one clock net), leaves from the latest mean arrival at SS in bins of $scan_bin_ps, within a bin the nearest
# leaf next and within a leaf the nearest register next. A shift path then stays on its leaf, or leads into a
# leaf clocked at most one bin later, or earlier. Only the scan inputs' connections change: each shift path
# becomes a direct wire, and buffers or inverter pairs that placement repair had put on one are removed once
# unloaded.

set scan_bin_ps 10.0

proc clock_arrival_of {inst} {
    get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise
}

proc flop_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan inputs that a net reaches directly or through buffers and inverters, with the number of inversions, and
# the buffers and inverters on the way
proc scan_reach {net} {
    set reached {}
    set cells {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend reached [list $iterm $inversions]
            } elseif {[regexp {^(BUF|INV)} $master kind] && [llength $cells] < 64} {
                lappend cells $load
                lappend pending [list [[$load findITerm Y] getNet] \
                    [expr {$kind eq "INV" ? $inversions + 1 : $inversions}]]
            }
        }
    }
    list $reached $cells
}

# the registers of one chain, from its scan input port; placement repair may have put buffers or inverter pairs
# on a shift path, which are kept in a list for removal
proc chain_of {index} {
    set bterm [$::block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
        error "scan order: no port scan_in\[$index\]"
    }
    set net [$bterm getNet]
    set chain {}
    set ::scan_path_cells {}
    while {1} {
        lassign [scan_reach $net] reached cells
        if {[llength $reached] == 0} {
            break
        }
        if {[llength $reached] > 1} {
            error "scan order: [$net getName] reaches [llength $reached] scan inputs"
        }
        lassign [lindex $reached 0] iterm inversions
        if {$inversions % 2} {
            error "scan order: an odd number of inverters ahead of [[$iterm getInst] getName]/SI"
        }
        if {[llength $chain]} {
            lappend ::scan_path_cells {*}$cells
        }
        set inst [$iterm getInst]
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL" || [llength $chain] > 100000} {
            error "scan order: chain $index breaks at [$inst getName]"
        }
    }
    return $chain
}

# buffers and inverters left without a load, and then their drivers' in turn
proc remove_unloaded {cells} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $cells {
            set output [[$inst findITerm Y] getNet]
            set loads 0
            if {$output ne "NULL"} {
                foreach iterm [$output getITerms] {
                    if {[$iterm isInputSignal]} {
                        incr loads
                    }
                }
                incr loads [llength [$output getBTerms]]
            }
            if {$loads} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set changed 1
        }
        set cells $kept
    }
    return $removed
}

proc chain_figures {chain} {
    set late 0
    set length 0
    set previous ""
    foreach inst $chain {
        if {$previous ne ""} {
            if {[clock_arrival_of $inst] - [clock_arrival_of $previous] > $::scan_bin_ps} {
                incr late
            }
            lassign [flop_centre $previous] x0 y0
            lassign [flop_centre $inst] x1 y1
            set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $inst
    }
    list $late [expr {$length / double($::dbu)}]
}

set scan_report [open $build/reports/cts_scan_order.rpt w]
puts $scan_report "Shift paths into a register clocked more than $scan_bin_ps ps later (SS, placement estimates), and the"
puts $scan_report "chain's length between register centres, before and after ordering by clock arrival"
puts $scan_report [format "%-6s %7s %12s %12s %12s %12s" chain length "late before" "late after" "um before" "um after"]
set totals {0 0 0.0 0.0}
set removed_cells 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set chain [chain_of $index]
    set path_cells $::scan_path_cells
    if {[llength $chain] < 4} {
        error "scan order: chain $index has [llength $chain] registers"
    }
    lassign [chain_figures $chain] late_before length_before
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set middle [lrange $chain 1 end-1]

    # leaves of the tree, that is the registers of one clock net, by their mean clock arrival
    set leaves {}
    foreach inst $middle {
        lassign [flop_centre $inst] x y
        dict lappend leaves [[$inst findITerm CLK] getNet] [list $inst $x $y [clock_arrival_of $inst]]
    }
    set latest -inf
    set means {}
    dict for {net members} $leaves {
        set sum 0.0
        foreach entry $members {
            set sum [expr {$sum + [lindex $entry 3]}]
        }
        dict set means $net [expr {$sum / [llength $members]}]
        set latest [expr {max($latest, [dict get $means $net])}]
    }
    set bins {}
    dict for {net mean} $means {
        dict lappend bins [expr {int(($latest - $mean) / $scan_bin_ps)}] $net
    }
    # bins from the latest; within a bin the nearest leaf next, and within a leaf the nearest register next
    set order [list $first]
    lassign [flop_centre $first] at_x at_y
    foreach key [lsort -integer [dict keys $bins]] {
        set open [dict get $bins $key]
        while {[llength $open]} {
            set best_index 0
            set best_distance inf
            set slot 0
            foreach net $open {
                foreach entry [dict get $leaves $net] {
                    set distance [expr {abs([lindex $entry 1] - $at_x) + abs([lindex $entry 2] - $at_y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best_index $slot
                    }
                }
                incr slot
            }
            set members [dict get $leaves [lindex $open $best_index]]
            set open [lreplace $open $best_index $best_index]
            while {[llength $members]} {
                set best_index 0
                set best_distance inf
                set slot 0
                foreach entry $members {
                    set distance [expr {abs([lindex $entry 1] - $at_x) + abs([lindex $entry 2] - $at_y)}]
                    if {$distance < $best_distance} {
                        set best_distance $distance
                        set best_index $slot
                    }
                    incr slot
                }
                set entry [lindex $members $best_index]
                set members [lreplace $members $best_index $best_index]
                lappend order [lindex $entry 0]
                set at_x [lindex $entry 1]
                set at_y [lindex $entry 2]
            }
        }
    }
    lappend order $last
    if {[llength $order] != [llength $chain]} {
        error "scan order: chain $index lost registers"
    }

    # restitch between the fixed ends
    set previous [[$first findITerm QN] getNet]
    foreach inst [lrange $order 1 end] {
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            error "scan order: [$inst getName] has no output net"
        }
    }
    incr removed_cells [remove_unloaded [lsort -unique $path_cells]]
    set readback [chain_of $index]
    if {$readback ne $order} {
        for {set at 0} {[lindex $readback $at] eq [lindex $order $at]} {incr at} {}
        error "scan order: chain $index does not read back as ordered: [llength $readback] registers read,\
            [llength $order] ordered, first difference at $at: [[lindex $readback $at] getName] for\
            [[lindex $order $at] getName]"
    }
    lassign [chain_figures $order] late_after length_after
    puts $scan_report [format "%-6d %7d %12d %12d %12.0f %12.0f" $index [llength $order] $late_before $late_after \
        $length_before $length_after]
    lset totals 0 [expr {[lindex $totals 0] + $late_before}]
    lset totals 1 [expr {[lindex $totals 1] + $late_after}]
    lset totals 2 [expr {[lindex $totals 2] + $length_before}]
    lset totals 3 [expr {[lindex $totals 3] + $length_after}]
}
puts $scan_report [format "%-6s %7s %12d %12d %12.0f %12.0f" total "" {*}$totals]
puts $scan_report "buffers and inverters of placement repair left without a load on the old shift paths and removed: $removed_cells"
close $scan_report
estimate_parasitics -placement
puts "scan order: $index chains ordered by clock arrival; shift paths into a later register [lindex $totals 0] -> [lindex $totals 1]"
