# Spare cells for metal-only changes, placed after the first global placement so that the spare flip-flops join
# the scan chains by location and the clock tree as sinks. Every spare is named spare_*, which later stages and
# the threshold recovery pass by.
set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_gates {INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AOI21x1 AOI22x1 OAI21x1 OAI22x1 XOR2x2 XNOR2x2}
set spare_scan_enable [[$spare_block findBTerm scan_en] getNet]
set spare_row_height [expr {round(0.27 * $spare_dbu)}]
set spare_count 0

proc spare_master {name} {
    set master [$::spare_db findMaster ${name}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# a cell of the cluster, laid in rows of up to 8 um from the cluster's corner; placement legalizes it
proc spare_cell {cluster kind name} {
    upvar #0 spare_cursor($cluster) cursor
    set inst [odb::dbInst_create $::spare_block [spare_master $kind] "spare_${cluster}_$name"]
    if {$inst eq "NULL"} {
        error "spares: cannot create spare_${cluster}_$name"
    }
    lassign $cursor x y width
    set cell_width [[$inst getMaster] getWidth]
    if {$width + $cell_width > 8 * $::spare_dbu} {
        set width 0
        set y [expr {$y + $::spare_row_height}]
    }
    $inst setLocation [expr {$x + $width}] $y
    $inst setPlacementStatus PLACED
    set cursor [list $x $y [expr {$width + $cell_width}]]
    incr ::spare_count
    return $inst
}

proc spare_tie_inputs {inst net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            $iterm connect $net
        }
    }
}

# The spare flip-flops' clock gates open in the reset of their clock's domain, so a spare holds 0 from the first
# reset on and its clock is timed in every mode. A gate whose enable were tied off would give the timer no clock
# at the spare, and leave the scan input after it unconstrained. In mission mode the gate stays closed.
set spare_resets [dict create \
    clk [[[$spare_block findInst u_core_reset_select.u_reset_select] findITerm Y] getNet] \
    hclk [[[$spare_block findInst u_fabric_reset_select.u_reset_select] findITerm Y] getNet]]

# a cluster at (x, y) in database units: gates of the listed kinds, and clock-gated scan flip-flops on the clock
proc spare_cluster {cluster x y kinds clock flops} {
    set ::spare_cursor($cluster) [list $x $y 0]
    set low [odb::dbNet_create $::spare_block "spare_${cluster}_low"]
    [[spare_cell $cluster TIELOx1 tie_low] findITerm L] connect $low
    spare_cell $cluster TIEHIx1 tie_high
    set counts {}
    foreach kind $kinds {
        dict incr counts $kind
        set count [dict get $counts $kind]
        set inst [spare_cell $cluster $kind [expr {$count > 1 ? "${kind}_$count" : $kind}]]
        spare_tie_inputs $inst $low
    }
    set clock_net [[$::spare_block findBTerm $clock] getNet]
    for {set index 0} {$index < $flops} {incr index} {
        set gate [spare_cell $cluster ICGx1 gate_$index]
        set gated [odb::dbNet_create $::spare_block "spare_${cluster}_clock_$index"]
        [$gate findITerm CLK] connect $clock_net
        [$gate findITerm SE] connect $::spare_scan_enable
        [$gate findITerm ENA] connect [dict get $::spare_resets $clock]
        [$gate findITerm GCLK] connect $gated
        set flop [spare_cell $cluster SDFHx1 flop_$index]
        [$flop findITerm CLK] connect $gated
        [$flop findITerm SE] connect $::spare_scan_enable
        [$flop findITerm D] connect $low
    }
}

# a point moved off the macros and their halos, to the nearest free place beside the macro
proc spare_free_point {x y} {
    set core [$::spare_block getCoreArea]
    set clear [expr {round(3.0 * $::spare_dbu)}]
    foreach round {1 2 3} {
        set moved 0
        foreach inst [$::spare_block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] - $clear}]
            set x1 [expr {[$box xMax] + $clear}]
            set y0 [expr {[$box yMin] - $clear}]
            set y1 [expr {[$box yMax] + $clear}]
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
                continue
            }
            set options {}
            if {$x0 > [$core xMin]} { lappend options [list [expr {$x - $x0}] [expr {$x0 - 8 * $::spare_dbu}] $y] }
            if {$x1 < [$core xMax] - 8 * $::spare_dbu} { lappend options [list [expr {$x1 - $x}] $x1 $y] }
            if {$y0 > [$core yMin] + $::spare_dbu} { lappend options [list [expr {$y - $y0}] $x [expr {$y0 - $::spare_dbu}]] }
            if {$y1 < [$core yMax] - $::spare_dbu} { lappend options [list [expr {$y1 - $y}] $x $y1] }
            lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
            set moved 1
        }
        if {!$moved} {
            break
        }
    }
    list $x $y
}

source $root/flow/spare_reach.tcl

# grid clusters at the centres of 12 x 6 tiles of the core, off the macros, and more where a macro pushed one
# aside and left standard cells over 9 um from every cluster
set core [$spare_block getCoreArea]
set columns 12
set rows 6
set tile_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set tile_y [expr {([$core yMax] - [$core yMin]) / double($rows)}]
set grid_points {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $tile_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $tile_y)}]
        lappend grid_points [spare_free_point $x $y]
    }
}
proc spare_planned_box {point} {
    lassign $point x y
    list [expr {$x - 4 * $::spare_dbu}] $y [expr {$x + 4 * $::spare_dbu}] [expr {$y + 2 * $::spare_row_height}]
}
for {set added 0} {$added < 24} {incr added} {
    lassign [spare_reach [lmap point $grid_points {spare_planned_box $point}]] reach x y
    if {$reach <= 9 * $spare_dbu} {
        break
    }
    lappend grid_points [spare_free_point $x $y]
}
set index 0
foreach point $grid_points {
    lassign $point x y
    spare_cluster [format g%02d $index] [expr {$x - 4 * $spare_dbu}] $y $spare_gates clk 1
    incr index
}

# registers at a port bit: the first behind an input, through at most four cells, or the one that drives an
# output through buffers and inverters
proc spare_port_registers {bterm} {
    set found {}
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[$bterm getIoType] eq "INPUT"} {
        set front [list $net]
        for {set depth 0} {$depth < 4 && [llength $front] && ![llength $found]} {incr depth} {
            set next {}
            foreach net $front {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                        continue
                    }
                    if {[[$inst getMaster] isSequential]} {
                        lappend found $inst
                    } else {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                                lappend next [$output getNet]
                            }
                        }
                    }
                }
            }
            set front $next
        }
        return $found
    }
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

proc spare_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# port clusters: gates per port bit, in groups of up to eight bits at the centre of their registers
proc spare_bit_order {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        return [list $base $index]
    }
    return [list $name -1]
}
set banks {
    cdr_in  {cdr_pd_error*}           {AND2x2 OR2x2}
    cdr_out {cdr_pred_phase*}         {AND2x2 OR2x2}
    adc     {adc_valid adc_data*}     {AND2x2}
    eq      {eq_valid eq_data*}       {AND2x2}
}
foreach {bank patterns kinds} $banks {
    set bits {}
    foreach bterm [$spare_block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend bits [list $bterm {*}[spare_bit_order [$bterm getName]]]
            }
        }
    }
    set bits [lsort -integer -index 2 [lsort -index 1 $bits]]
    set bits [lsort -index 1 $bits]
    for {set first 0} {$first < [llength $bits]} {incr first 8} {
        set group [lrange $bits $first [expr {$first + 7}]]
        set registers {}
        foreach bit $group {
            lappend registers {*}[spare_port_registers [lindex $bit 0]]
        }
        if {![llength $registers]} {
            error "spares: no register behind the ports of bank $bank from [[lindex $group 0 0] getName]"
        }
        lassign [spare_centre [lsort -unique $registers]] x y
        lassign [spare_free_point $x $y] x y
        set group_kinds {}
        foreach bit $group {
            lappend group_kinds {*}$kinds
        }
        set cluster [format %s%02d $bank [expr {$first / 8}]]
        set ::spare_cursor($cluster) [list $x $y 0]
        set low [odb::dbNet_create $spare_block "spare_${cluster}_low"]
        [[spare_cell $cluster TIELOx1 tie_low] findITerm L] connect $low
        set index 0
        foreach kind $group_kinds {
            set inst [spare_cell $cluster $kind ${kind}_$index]
            spare_tie_inputs $inst $low
            incr index
        }
    }
}

# register-block clusters on hclk, at the centres of the block's west and east halves
set register_block {}
foreach inst [$spare_block getInsts] {
    if {[string match u_regs.* [$inst getName]] && [[$inst getMaster] isSequential]} {
        lassign [spare_centre [list $inst]] x y
        lappend register_block [list $inst $x $y]
    }
}
set register_block [lsort -integer -index 1 $register_block]
set half [expr {[llength $register_block] / 2}]
foreach {cluster part} [list r00 [lrange $register_block 0 [expr {$half - 1}]] r01 [lrange $register_block $half end]] {
    lassign [spare_centre [lmap entry $part {lindex $entry 0}]] x y
    lassign [spare_free_point $x $y] x y
    spare_cluster $cluster $x $y [concat $spare_gates [lrepeat 8 AND2x2] [lrepeat 8 OR2x2]] hclk 4
}

if {[level_setting spare_regions]} {
    source $root/flow/spare_regions.tcl
}

# legal places, then fixed; the gates are dont_touch at once, and the flip-flops and their clock gates once the
# clock tree stands
detailed_placement
set spare_gate_count 0
foreach inst [$spare_block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr spare_gate_count
        }
    }
}
foreach net [$spare_block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spares: $spare_count cells, $spare_gate_count of them gates and tie cells"

spare_reach_check
