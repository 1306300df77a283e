# SLVT cells go back to LVT where their paths keep slack to spare, the largest slack first, in groups that double
# while they keep the worst setup slack above the margin and halve when one does not, which is then taken back.
# A swap keeps the footprint and the pins, so no wire moves. A level may cap the passes, which leaves the rest
# unjudged. A level may then take LVT logic on to RVT in the same way, which keeps hold at its margin too, since
# its twins draw less internal power.
set vt_margin [level_setting vt_recovery]
set vt_floor [expr {min([sta::worst_slack -max], $vt_margin)}]
# With an ECO reserve the floor is the margin itself, since a reserved path short of its reserve would
# otherwise let the recovery take every other path down to that figure.
if {[level_setting eco_reserve] > 0} {
    if {[sta::worst_slack -max] < 0} {
        error "vt recovery: the ECO reserve is short by [format %.1f [expr {-[sta::worst_slack -max]}]] ps before the recovery"
    }
    set vt_floor $vt_margin
}
set vt_least_slack 15
set block [ord::get_db_block]

proc cell_slack {inst} {
    set slack 1e30
    foreach pin [get_pins -quiet [$inst getName]/*] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $slack} {
            set slack $value
        }
    }
    return $slack
}

proc swap_cells {cells from to} {
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        regsub "_ASAP7_75t_$from\$" $name _ASAP7_75t_$to twin
        replace_cell [$inst getName] [lindex [get_lib_cells */$twin] 0]
    }
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Flip-flops, clock gates and the clock network keep their threshold in the pass to RVT, as do cells without a
# timed pin.
proc candidates {from to} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] || ![string match *_ASAP7_75t_$from $name]
            || ![llength [get_lib_cells -quiet */[string map [list _ASAP7_75t_$from _ASAP7_75t_$to] $name]]]} {
            continue
        }
        set slack [cell_slack $inst]
        if {$from eq "L" && ([regexp {^(SDF|DFF|ICG)} $name] || [drives_clock $inst] || $slack >= 1e30)} {
            continue
        }
        if {$slack > $::vt_least_slack} {
            lappend found [list $inst $slack]
        }
    }
    return [lmap entry [lsort -real -decreasing -index 1 $found] {lindex $entry 0}]
}

proc recover {from to hold_floor} {
    set swapped 0
    set kept 0
    set group 256
    set pending [candidates $from $to]
    set passes 0
    set cap [level_setting vt_recovery_passes]
    while {[llength $pending] && ($cap == 0 || $passes < $cap)} {
        incr passes
        set cells [lrange $pending 0 [expr {$group - 1}]]
        swap_cells $cells $from $to
        if {[sta::worst_slack -max] >= $::vt_floor && ($hold_floor eq "" || [sta::worst_slack -min] >= $hold_floor)} {
            incr swapped [llength $cells]
            set pending [lrange $pending $group end]
            set group [expr {min(2 * $group, 4096)}]
            continue
        }
        swap_cells $cells $to $from
        if {$group == 1} {
            incr kept
            set pending [lrange $pending 1 end]
        } else {
            set group [expr {max($group / 2, 1)}]
        }
    }
    puts [format "vt recovery: %d cells from %s to %s, %d kept, %d left unjudged after %d passes, worst setup %.1f ps" \
        $swapped $from $to $kept [llength $pending] $passes [sta::worst_slack -max]]
}

recover SL L ""
if {[level_setting vt_recovery_rvt]} {
    recover L R [expr {min([sta::worst_slack -min], 5.0)}]
}
