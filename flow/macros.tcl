# keep-out around every macro, in rows and for the placer
set halo_x 2.16
set halo_y 1.08

# Each SRAM input needs about five hold buffers beside its pin, so global placement leaves room for them at
# 60% fill in a soft blockage on the pin side.
set hold_buffers 5
set hold_fill 0.6
set buffer_area [area_of [$db findMaster BUFx2_ASAP7_75t_L]]

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set side [expr {round($::halo_x * $::dbu)}]
    set rise [expr {round($::halo_y * $::dbu)}]
    odb::dbBox_create $inst $side $rise $side $rise
    $inst setPlacementStatus FIRM

    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
        set data [expr {[$mterm getSigType] eq "SIGNAL" && ![string match *clk [$mterm getName]]}]
        if {$data && [$mterm getIoType] eq "INPUT"} {
            incr inputs
        }
    }
    set box [$inst getBBox]
    set buffers [expr {$inputs * $::hold_buffers * $::buffer_area / $::hold_fill}]
    set room [expr {round($buffers / [$box dy] * $::dbu * $::dbu)}]
    if {$orient eq "R0"} {
        set strip [list [expr {[$box xMin] - $side - $room}] [$box yMin] [expr {[$box xMin] - $side}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMax] + $side}] [$box yMin] [expr {[$box xMax] + $side + $room}] [$box yMax]]
    }
    [odb::dbBlockage_create $::block {*}$strip] setSoft
    note [format "  %-40s %-18s %-2s %8.3f %8.3f, %3d inputs, hold room %.2f um" \
        [$inst getName] [[$inst getMaster] getName] $orient $x $y $inputs [expr {$room / double($::dbu)}]]
}

# macros by master, numbered from their names
set regfiles {}
set banks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeregfile_32x46 {
            if {![regexp {engine[^0-9]*([0-9]+)} $name -> engine] || ![regexp {(state|coef)} $name -> kind]} {
                error "regfile $name does not name its engine and its store (state or coef)"
            }
            lappend regfiles [list $engine $kind $inst]
        }
        fakeram7_64x28 {
            if {![regexp {pair[^0-9]*([0-9]+)} $name -> pair]} {
                error "bank $name names no slice pair"
            }
            lappend banks [list $pair $inst]
        }
    }
}
set engines [expr {[llength $regfiles] / 2}]
if {!$engines || [llength $regfiles] % 2 || ![llength $banks]} {
    error "expected two regfiles an engine and one bank a pair, found [llength $regfiles] and [llength $banks]"
}
note "macros (lower left corner in um)"

# Pins of a fakeram are on its west edge (R0), or its east edge once mirrored (MY), on M4.
# The tracks of M4 start at the die's origin with a pitch of 0.048 um, so macros sit on that grid in y.
set track_pitch 0.048

# Each engine takes a column of the north band, with its state regfile at the column's west side and its
# coefficient regfile at the east side, both against the north edge and with pins towards the column.
# Neighbouring engines' regfiles abut, which leaves no row piece between them. A regfile that would stand
# under the CDR pins moves out of their stretch, widened so that the row piece left between two such
# regfiles is still 14 um.
set rf_master [$db findMaster fakeregfile_32x46]
set rf_width [expr {[$rf_master getWidth] / double($dbu)}]
set rf_height [expr {[$rf_master getHeight] / double($dbu)}]
set rf_y [snap_down [expr {$core_y1 - $rf_height}] $track_pitch]
set cdr_clear [expr {max($cdr_half + 1.0, 7.0 + $halo_x + $site_width)}]
foreach entry [lsort -integer -index 0 $regfiles] {
    lassign $entry engine kind inst
    if {$kind eq "state"} {
        set x [expr {$core_x0 + [snap_down [expr {$engine * $core_width / $engines}] $site_width]}]
        set orient MY
    } else {
        set x [expr {$core_x0 - $rf_width + [snap_down [expr {($engine + 1) * $core_width / $engines}] $site_width]}]
        set orient R0
    }
    if {$x < $centre_x + $cdr_clear && $x + $rf_width > $centre_x - $cdr_clear} {
        set x [expr {$x + $rf_width / 2.0 < $centre_x ? $centre_x - $cdr_clear - $rf_width : $centre_x + $cdr_clear}]
        set x [expr {$core_x0 + [snap_down [expr {$x - $core_x0}] $site_width]}]
    }
    place_at $inst $x $rf_y $orient
}

# The banks run from the west to the east edge of the core at an even pitch, even pairs in the upper row
# at the top of the south band and odd pairs in the row below, pins towards the middle of the die.
set bank_master [$db findMaster fakeram7_64x28]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_pitch [expr {($core_width - $bank_width) / ([llength $banks] - 1)}]
set upper_y [snap_down [expr {$centre_line - $bank_height}] $track_pitch]
set lower_y [snap_down [expr {$upper_y - 2 * $bank_height}] $track_pitch]
foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry pair inst
    set x [expr {$core_x0 + [snap_down [expr {$pair * $bank_pitch}] $site_width]}]
    set y [expr {$pair % 2 ? $lower_y : $upper_y}]
    set orient [expr {2 * $pair < [llength $banks] - 1 ? "MY" : "R0"}]
    place_at $inst $x $y $orient
}
note [format "bank pitch %.3f um, bank rows at %.3f and %.3f um, regfiles at %.3f um" \
    $bank_pitch $upper_y $lower_y $rf_y]
