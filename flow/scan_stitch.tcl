set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_clock clk
set fabric_clock hclk
set core_chains 15
set fabric_chain 15

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock port of a register, back through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$inst findITerm $input]
        if {$iterm eq "NULL"} {
            return ""
        }
        set net [$iterm getNet]
    }
    return ""
}

# Cells are taken in bands of the given width across the axis, back and forth, so neighbours in a chain stand
# close together.
proc snake {flops axis band} {
    set along [expr {$axis eq "y" ? 2 : 1}]
    set across [expr {$axis eq "y" ? 1 : 2}]
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int([lindex $flop $along] / $band)}] $flop
    }
    set order {}
    set turn 0
    foreach key [lsort -integer [dict keys $bands]] {
        set line [lsort -integer -index $across [dict get $bands $key]]
        if {$turn % 2} {
            set line [lreverse $line]
        }
        lappend order {*}$line
        incr turn
    }
    return $order
}

# equal shares of a sorted list
proc shares {items count} {
    set total [llength $items]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        lappend parts [lrange $items [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    }
    return $parts
}

# scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni [list $core_clock $fabric_clock]} {
        error "scan stitch: [$inst getName] is clocked from '$clock', not $core_clock or $fabric_clock"
    }
    dict lappend flops $clock [list $inst {*}[centre_of $inst]]
}

# chain orders
# The core registers are cut into stripes of equal count from west to east. Each chain climbs the west half of
# its stripe and comes down the east half, so both of its ends lie near the scan ports on the south edge. The
# fabric registers form one chain along the south strip.
set band [expr {round(1.08 * $dbu)}]
set chains {}
foreach stripe [shares [lsort -integer -index 1 [dict get $flops $core_clock]] $core_chains] {
    lassign [shares [lsort -integer -index 1 $stripe] 2] west east
    lappend chains [list $core_clock [concat [snake $west y $band] [lreverse [snake $east y $band]]]]
}
set fabric_order [snake [dict get $flops $fabric_clock] x [expr {2 * $band}]]
set chains [linsert $chains $fabric_chain [list $fabric_clock $fabric_order]]

# A chain never ends on the first stage of a synchronizer, since its output is not settled, nor on a spare
# flip-flop, which is never reset. Such a register at an end trades places with the nearest register inside
# the chain that is neither.
proc first_stage {flop} {
    set name [[lindex $flop 0] getName]
    expr {[string match *first_stage* $name] || [string match spare_* $name]}
}
set moved_stages 0
for {set index 0} {$index < [llength $chains]} {incr index} {
    set order [lindex $chains $index 1]
    set last [expr {[llength $order] - 1}]
    foreach {end step} [list 0 1 $last -1] {
        if {![first_stage [lindex $order $end]]} {
            continue
        }
        for {set inner [expr {$end + $step}]} {[first_stage [lindex $order $inner]]} {incr inner $step} {}
        set stage [lindex $order $end]
        lset order $end [lindex $order $inner]
        lset order $inner $stage
        incr moved_stages
    }
    lset chains $index 1 $order
}

# the tie that held the scan inputs until now
set held_low [$block findNet scan_in_low]

# Scan ports move next to their chain ends, on the nearest M5 track of the south edge that keeps a free track to
# every other port.
set port_layer [[$db getTech] findLayer M5]
set port_tracks [[$block findTrackGrid $port_layer] getGridX]
set port_pitch [expr {[lindex $port_tracks 1] - [lindex $port_tracks 0]}]
set taken_tracks {}
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
        set box [$bterm getBBox]
        if {[$box yMin] == 0} {
            lappend taken_tracks [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
}

proc place_port {name x} {
    set box [lindex [[lindex [[$::block findBTerm $name] getBPins] 0] getBoxes] 0]
    set first [lindex $::port_tracks 0]
    set track [expr {($x - $first) / $::port_pitch}]
    for {set step 0} {1} {incr step} {
        set candidate [expr {$first + ($track + ($step % 2 ? -1 : 1) * (($step + 1) / 2)) * $::port_pitch}]
        set clear 1
        foreach other $::taken_tracks {
            if {abs($other - $candidate) < 2 * $::port_pitch} {
                set clear 0
                break
            }
        }
        if {$clear} {
            break
        }
    }
    lappend ::taken_tracks $candidate
    place_pin -pin_name $name -layer M5 \
        -location [list [expr {$candidate / double($::dbu)}] [expr {[$box getDY] / 2.0 / $::dbu}]] \
        -pin_size [list [expr {[$box getDX] / double($::dbu)}] [expr {[$box getDY] / double($::dbu)}]]
}

# stitching
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set record [open $build/scan_chains.txt w]
puts $record [format "%-5s %-5s %6s %6s  %-50s %s" chain clock length parity first last]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: no port pair for chain $index"
    }

    set previous [$scan_in getNet]
    foreach flop $order {
        set inst [lindex $flop 0]
        set input [$inst findITerm SI]
        $input disconnect
        $input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
            $output connect $previous
        }
    }

    # the port's tie cell gives way to a buffer on the last stage
    set port_net [$scan_out getNet]
    set tie [driver_of $port_net]
    if {$tie ne ""} {
        odb::dbInst_destroy [$tie getInst]
    }
    set last [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [lindex $last 1] [lindex $last 2]
    $buffer setPlacementStatus PLACED

    # a drop-in keeps the scan ports of the level that it replaces
    if {[level_setting pins_from] eq ""} {
        place_port [$scan_in getName] [lindex $order 0 1]
        place_port [$scan_out getName] [lindex $last 1]
    }

    set length [llength $order]
    puts $record [format "%-5d %-5s %6d %6d  %-50s %s" $index $clock $length [expr {$length % 2}] \
        [[lindex $order 0 0] getName] [[lindex $last 0] getName]]
    incr index
}
close $record

if {$held_low ne "NULL"} {
    if {[llength [$held_low getITerms]] > 1} {
        error "scan stitch: scan inputs still tied low: [llength [$held_low getITerms]]"
    }
    foreach iterm [$held_low getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $held_low
}

# scan enable tree
# Loads are gathered in square bins, each with a buffer at the middle of its loads; the buffers of one level
# are the loads of the next.
proc buffer_level {net loads master bin prefix} {
    set groups {}
    foreach iterm $loads {
        lassign [centre_of [$iterm getInst]] x y
        dict lappend groups "[expr {$x / $bin}],[expr {$y / $bin}]" [list $iterm $x $y]
    }
    set inputs {}
    set count 0
    foreach key [dict keys $groups] {
        set members [dict get $groups $key]
        set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
        set buffer [odb::dbInst_create $::block $master "${prefix}_$count"]
        set branch [odb::dbNet_create $::block "${prefix}_net_$count"]
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr count
    }
    return $inputs
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enable_loads [$scan_enable getITerms]
set leaves [buffer_level $scan_enable $enable_loads [$db findMaster BUFx4_ASAP7_75t_L] [expr {10 * $dbu}] scan_en_leaf]
set branches [buffer_level $scan_enable $leaves [$db findMaster BUFx8_ASAP7_75t_L] [expr {45 * $dbu}] scan_en_branch]
set roots [buffer_level $scan_enable $branches [$db findMaster BUFx12f_ASAP7_75t_L] [expr {1000 * $dbu}] scan_en_root]
set root_buffer [[lindex $roots 0] getInst]
set port_box [[$block findBTerm scan_en] getBBox]
$root_buffer setLocation [$port_box xMin] [expr {[$port_box yMax] + $dbu}]
global_connect

puts "scan stitch: [llength $chains] chains, $moved_stages synchronizer first stages moved off chain ends"
puts [format "scan enable tree: %d loads, %d leaf and %d branch buffers" \
    [llength $enable_loads] [llength $leaves] [llength $branches]]
