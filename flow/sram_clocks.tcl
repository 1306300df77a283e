# SRAM clock taps
#
# Sourced by the clock tree stage once the tree stands, the SRAM clock pins hang on it through their own buffers,
# the modes are read with propagated clocks and the wires are estimated.
#
# On its first branch an SRAM clock pin arrives after the registers that launch into it: it hangs one buffer
# below a leaf, and a bank's RAM also sits behind its own gate, which the tree builder balanced as a register.
# Its inputs then need about 50 ps more of hold delay than the launch gives, in buffers. Here each SRAM clock pin
# moves to the net of its own gating branch, or for a gate that drives only SRAMs the gate's clock input to the
# net of the branch above, whose arrival brings the pin's hold slack at FF to the target. Each pin moves no further
# than the setup slack of its own inputs at SS allows with a reserve for routing and repair, and its read data,
# which gain what its inputs lose, bound nothing. The moving pin is fed by a tap buffer of its own beside the
# driver of the chosen net.

set sram_hold_target 15.0
set sram_setup_reserve 80.0
# the tap buffer and its delay into the wire to the moving pin at SS, as placement estimates gave it
set sram_tap_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set sram_tap_delay 30.0

proc sram_pins {inst names} {
    set found {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        foreach pattern $names {
            if {[string match $pattern $name] && [$iterm getNet] ne "NULL"} {
                lappend found [get_pins "[$inst getName]/$name"]
                break
            }
        }
    }
    return $found
}

proc worst_slack_of {delay scene args} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
    if {![llength $ends]} {
        return inf
    }
    get_property [lindex $ends 0] slack
}

proc late_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc pin_of {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# late arrival at a net's driver: its output pin, or the clock port
proc net_arrival {net} {
    set driver [net_driver $net]
    if {$driver ne ""} {
        return [late_arrival [pin_of $driver]]
    }
    foreach bterm [$net getBTerms] {
        return [get_property [get_ports [$bterm getName]] arrival_max_rise]
    }
    error "sram clocks: net [$net getName] has no driver"
}

# the nets of one gating branch: up through buffers to the gate or port that starts it, then down through buffers
proc branch_nets {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            # another SRAM's own or tap buffer is no branch of the tree
            if {[$iterm isInputSignal] && [string match BUF* [[$load getMaster] getName]]
                && ![regexp {^sram_clock_(buffer|tap)_} [$load getName]]} {
                set output [[$load findITerm Y] getNet]
                if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
                    lappend pending $output
                }
            }
        }
    }
    return $nets
}

set sram_port_groups {
    fakeram7_64x28 {clk {{*_in*} {rd_out*}}}
    fakeregfile_32x46 {wclk {{waddr_in* wdata_in* wmask_in* wen_in} {}} rclk {{raddr_in* ren_in} {rdata_out*}}}
}

set sram_report [open $build/reports/cts_sram_clocks.rpt w]
puts $sram_report [format "%-48s %-5s %8s %8s %8s %8s  %-8s %8s %8s  %s" pin "" hold_FF setup_in setup_out \
    shift_ps "" before after net]
set moves {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sram_port_groups $master]} {
        continue
    }
    dict for {clock_pin groups} [dict get $sram_port_groups $master] {
        lassign $groups input_names output_names
        set clock_iterm [$inst findITerm $clock_pin]
        set inputs [sram_pins $inst $input_names]
        set outputs [sram_pins $inst $output_names]
        set hold_ff [worst_slack_of min func_FF -to $inputs]
        set setup_in [worst_slack_of max func_SS -to $inputs]
        set setup_out [expr {[llength $outputs] ? [worst_slack_of max func_SS -from $outputs] : "inf"}]
        set pin [pin_of $clock_iterm]
        set before [late_arrival $pin]
        set before_ff [get_property [get_pins $pin] arrival_min_rise]

        # the share of an SS shift that reaches FF, from the pin's own arrivals
        set ratio [expr {$before_ff / $before}]
        set wanted [expr {($sram_hold_target - $hold_ff) / $ratio}]
        set allowed [expr {$setup_in - $sram_setup_reserve}]
        set shift [expr {max(0.0, min($wanted, $allowed))}]

        # the pin that moves: the SRAM's own buffer, or its gate where that drives nothing else
        set buffer [net_driver [$clock_iterm getNet]]
        set moving [[$buffer getInst] findITerm A]
        set gate [net_driver [$moving getNet]]
        if {$gate ne "" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
            set only_srams 1
            foreach iterm [[$gate getNet] getITerms] {
                if {[$iterm isInputSignal] && ![string match sram_clock_buffer_* [[$iterm getInst] getName]]} {
                    set only_srams 0
                }
            }
            if {$only_srams} {
                set moving [[$gate getInst] findITerm CLK]
            }
        }
        set below [expr {$before - [late_arrival [pin_of $moving]]}]
        set target [expr {$before - $shift}]

        # A new buffer beside the chosen net's driver takes the tap, so that the net carries one pin more and
        # no long wire, and the buffer drives the wire to the moving pin. Of the branch's nets whose arrival puts
        # the pin within 10 ps of the target, the one whose driver stands nearest the pin is taken.
        lassign [[$moving getInst] getLocation] x y
        set best ""
        set best_rank {}
        foreach net [branch_nets [$moving getNet]] {
            set gap [expr {abs([net_arrival $net] + $sram_tap_delay + $below - $target)}]
            set driver [net_driver $net]
            if {$driver ne ""} {
                lassign [[$driver getInst] getLocation] dx dy
            } else {
                set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
                set dx [$box xMin]
                set dy [$box yMin]
            }
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            set rank [list [expr {$gap <= 10.0 ? 0 : 1}] [expr {$gap <= 10.0 ? $distance : $gap}]]
            if {$best eq "" || [lindex $rank 0] < [lindex $best_rank 0]
                || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
                set best $net
                set best_rank $rank
                set best_place [list $dx $dy]
            }
        }
        set current_gap [expr {abs($before - $target)}]
        if {$shift > 0 && $best ne ""} {
            set tap [odb::dbInst_create $block $sram_tap_master "sram_clock_tap_[llength $moves]"]
            # the net's name differs from the buffer's, since a parasitics file reads NAME:N as a pin of an instance
            set tap_net [odb::dbNet_create $block "sram_clock_tap_net_[llength $moves]"]
            $tap_net setSigType CLOCK
            [$tap findITerm A] connect $best
            [$tap findITerm Y] connect $tap_net
            $moving disconnect
            $moving connect $tap_net
            $tap setLocation {*}$best_place
            $tap setPlacementStatus PLACED
            set taken [$best getName]
        } else {
            set taken "[[$moving getNet] getName] (kept)"
        }
        lappend moves [list $pin $hold_ff $setup_in $setup_out $shift $before [pin_of $moving] $taken]
    }
}
detailed_placement
estimate_parasitics -placement
foreach move $moves {
    lassign $move pin hold_ff setup_in setup_out shift before moving net
    puts $sram_report [format "%-48s %-5s %8.1f %8s %8s %8.1f  %-8s %8.1f %8.1f  %s on %s" $pin "" $hold_ff \
        [format %.1f $setup_in] [expr {$setup_out eq "inf" ? "-" : [format %.1f $setup_out]}] $shift "" \
        $before [late_arrival $pin] $moving $net]
}
close $sram_report
puts "sram clocks: [llength $moves] SRAM clock pins placed on the tree by their hold and setup slack"
