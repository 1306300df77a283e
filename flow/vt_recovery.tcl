# SLVT cells go back to LVT where their paths keep slack to spare, the largest slack first, in groups that double
# while they keep the worst setup slack above the margin and halve when one does not, which is then taken back.
# A swap keeps the footprint and the pins, so no wire moves. A level may cap the passes, which leaves the rest
# unjudged.
set vt_margin [level_setting vt_recovery]
set vt_floor [expr {min([sta::worst_slack -max], $vt_margin)}]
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

proc swap_cells {cells suffix} {
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        regsub {_ASAP7_75t_S?L$} $name $suffix twin
        replace_cell [$inst getName] [lindex [get_lib_cells */$twin] 0]
    }
}

proc candidates {} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_SL $name]
            && [llength [get_lib_cells -quiet */[string map {_ASAP7_75t_SL _ASAP7_75t_L} $name]]]} {
            set slack [cell_slack $inst]
            if {$slack > $::vt_least_slack} {
                lappend found [list $inst $slack]
            }
        }
    }
    return [lmap entry [lsort -real -decreasing -index 1 $found] {lindex $entry 0}]
}

set swapped 0
set kept 0
set group 256
set pending [candidates]
set passes 0
set vt_passes [level_setting vt_recovery_passes]
while {[llength $pending] && ($vt_passes == 0 || $passes < $vt_passes)} {
    incr passes
    set cells [lrange $pending 0 [expr {$group - 1}]]
    swap_cells $cells _ASAP7_75t_L
    if {[sta::worst_slack -max] >= $vt_floor} {
        incr swapped [llength $cells]
        set pending [lrange $pending $group end]
        set group [expr {min(2 * $group, 4096)}]
        continue
    }
    swap_cells $cells _ASAP7_75t_SL
    if {$group == 1} {
        incr kept
        set pending [lrange $pending 1 end]
    } else {
        set group [expr {max($group / 2, 1)}]
    }
}
puts [format "vt recovery: %d cells to LVT, %d kept SLVT, %d left unjudged after %d passes, worst setup %.1f ps" \
    $swapped $kept [llength $pending] $passes [sta::worst_slack -max]]
