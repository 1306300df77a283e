# Hold paths and hold buffers of one database, for scripts/hold_classes.py.
#
# Environment: PJC_HOLD_DB (the database), PJC_HOLD_SPEF (optional; placement estimates without it),
# PJC_HOLD_OUT (output folder), PJC_HOLD_SLACK_PS (paths at or below this hold slack; default 10, the
# flow's hold repair margin). Writes one JSON path report a scene and hold_buffers.tsv: each buffer
# whose name starts with "hold", the pin that drives its chain and the endpoints that it delays.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

foreach name {PJC_HOLD_DB PJC_HOLD_OUT} {
    if {![info exists ::env($name)]} {
        error "hold_paths: $name is not set"
    }
}
set out $::env(PJC_HOLD_OUT)
file mkdir $out
set slack_ps [expr {[info exists ::env(PJC_HOLD_SLACK_PS)] ? $::env(PJC_HOLD_SLACK_PS) : 10}]

read_db $::env(PJC_HOLD_DB)
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $root/flow/parasitics.tcl
if {[info exists ::env(PJC_HOLD_SPEF)] && $::env(PJC_HOLD_SPEF) ne ""} {
    read_spef $::env(PJC_HOLD_SPEF)
    set parasitics "extracted ($::env(PJC_HOLD_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

set summary [open $out/summary.txt w]
puts $summary "database $::env(PJC_HOLD_DB)"
puts $summary "parasitics $parasitics"
puts $summary "slack_max_ps $slack_ps"
foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max $slack_ps -format json > $out/$scene.json
    puts $summary [format "scene %s worst_hold_ps %.2f" $scene [sta::worst_slack -min -scene $scene]]
}
close $summary

# hold buffer chains
proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set block [ord::get_db_block]
set table [open $out/hold_buffers.tsv w]
puts $table "buffer\tcell\tsource\tsinks"
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    # back to the driver of the chain
    set source ""
    set net [[$inst findITerm A] getNet]
    for {set steps 0} {$steps < 1000} {incr steps} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] {
                set source [$bterm getName]
            }
            break
        }
        if {![is_hold_buffer [$driver getInst]]} {
            set source [pin_name $driver]
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    # forward through buffers and logic to the timing endpoints that the buffer delays: register and macro
    # inputs and output ports, up to eight logic levels and 400 pins
    set sinks {}
    set pending [list [list [[$inst findITerm Y] getNet] 0]]
    set visited 0
    while {[llength $pending] && $visited < 400} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr visited
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [$master isSequential]} {
                lappend sinks [pin_name $iterm]
            } elseif {$depth < 8} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [expr {[is_hold_buffer $load] ? $depth : $depth + 1}]]
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            lappend sinks [$bterm getName]
        }
    }
    if {![llength $sinks]} {
        lappend sinks none
    }
    puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$source\t[join $sinks { }]"
}
close $table
puts "hold_paths: wrote $out"
