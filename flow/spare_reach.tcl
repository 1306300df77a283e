# reach of spare grid clusters

# the farthest point of the standard-cell area from the nearest of a list of cluster boxes, and that point
proc spare_reach {boxes} {
    set core [$::spare_block getCoreArea]
    set macro_boxes {}
    foreach inst [$::spare_block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set halo [$inst getHalo]
            set margin [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
            lassign $margin left bottom right top
            lappend macro_boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
        }
    }
    set reach {0 0 0}
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $::spare_dbu} {
        for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $::spare_dbu} {
            set inside 0
            foreach box $macro_boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                    break
                }
            }
            if {$inside} {
                continue
            }
            set nearest inf
            foreach cluster $boxes {
                lassign $cluster x0 y0 x1 y1
                set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
                set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
                set distance [expr {hypot($dx, $dy)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest > [lindex $reach 0]} {
                set reach [list $nearest $x $y]
            }
        }
    }
    return $reach
}

# every standard-cell point of the layout within 10 um of a grid cluster as placed
proc spare_reach_check {} {
    global spare_block spare_dbu
    set centres {}
    foreach inst [$spare_block getInsts] {
        if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> cluster]} {
            dict lappend centres $cluster $inst
        }
    }
    set boxes {}
    dict for {cluster insts} $centres {
        set box [list inf inf -inf -inf]
        foreach inst $insts {
            set cell [$inst getBBox]
            set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
                [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
        }
        lappend boxes $box
    }
    set reach [expr {[lindex [spare_reach $boxes] 0] / $spare_dbu}]
    puts [format "spares: %d grid clusters, every standard-cell point within %.1f um of one" [dict size $centres] $reach]
    if {$reach > 10} {
        error "spares: standard cells stand [format %.1f $reach] um from the nearest grid cluster"
    }
}
