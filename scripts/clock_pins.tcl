# Clock pins of the routed layout at one corner, for scripts/clock_tree.py.
#
# Environment: PJC_CLOCK_DB (database), PJC_CLOCK_SPEF (its extracted parasitics), PJC_CORNER (SS or FF: the
# only corner loaded, as sign-off times one corner a session), PJC_CLOCK_OUT (the TSV to write).
# Each clock is walked from its port through the tree's buffers and gates. Every clock pin that it reaches is
# written with its kind (register, gate, sram, or port_register for a register on a port path), the buffers and
# gates ahead of it, and its early and late arrival in mission mode (func) at that corner, in ps.
foreach name {PJC_CLOCK_DB PJC_CLOCK_SPEF PJC_CORNER PJC_CLOCK_OUT} {
    if {![info exists ::env($name)]} {
        error "clock_pins: $name is not set"
    }
}
set scenes {}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(PJC_CLOCK_DB)
set ::clock_tree_built 1
source $root/flow/modes.tcl
set scene func_$corner
define_scene $scene -mode func -liberty [concat $views($corner) $macro_views]
set_mode func
set_propagated_clock [all_clocks]
source $root/flow/parasitics.tcl
read_spef $::env(PJC_CLOCK_SPEF)
set block [ord::get_db_block]

# registers on port paths: those that the data ports reach or that reach them, at most eight logic levels
proc port_registers {} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(adc_|cdr_|eq_|h)} $name] || $name in {hclk hresetn}} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set forward [expr {[$bterm getIoType] eq "INPUT"}]
        set pending [list [list $net 0]]
        while {[llength $pending]} {
            set pending [lassign $pending entry]
            lassign $entry net depth
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {$forward != [$iterm isInputSignal]} {
                    continue
                }
                if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    dict set found [$inst getName] 1
                } elseif {![$master isBlock] && $depth < 8} {
                    foreach other [$inst getITerms] {
                        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
                            lappend pending [list [$other getNet] [expr {$depth + 1}]]
                        }
                    }
                }
            }
        }
    }
    return $found
}
set on_ports [port_registers]

set out [open $::env(PJC_CLOCK_OUT) w]
puts $out "# corner $corner, scene $scene, database $::env(PJC_CLOCK_DB)"
puts $out "clock\tkind\tpin\tbuffers\tgates\tearly_ps\tlate_ps"
foreach clock {clk hclk} {
    set pending [list [list [[$block findBTerm $clock] getNet] 0 0]]
    set pins 0
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net buffers gates
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[regexp {^(BUF|INV)} $cell]} {
                lappend pending [list [[$inst findITerm Y] getNet] [expr {$buffers + 1}] $gates]
                continue
            }
            if {[string match ICG* $cell]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set kind gate
                lappend pending [list [[$inst findITerm GCLK] getNet] $buffers [expr {$gates + 1}]]
            } elseif {[$master isBlock]} {
                set kind sram
            } elseif {[$master isSequential]} {
                set kind [expr {[dict exists $on_ports [$inst getName]] ? "port_register" : "register"}]
            } else {
                error "clock_pins: $pin ($cell) on the $clock tree is no buffer, gate, register or SRAM"
            }
            set p [get_pins $pin]
            puts $out [format "%s\t%s\t%s\t%d\t%d\t%.2f\t%.2f" $clock $kind $pin $buffers $gates \
                [get_property $p arrival_min_rise] [get_property $p arrival_max_rise]]
            incr pins
        }
    }
    if {!$pins} {
        error "clock_pins: no clock pin on $clock"
    }
}
close $out
puts "clock_pins: wrote $::env(PJC_CLOCK_OUT)"
