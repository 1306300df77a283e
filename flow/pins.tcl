# A drop-in level takes every signal pin of the level that it replaces, shape for shape, from that level's pin
# table, so that a chip swaps one macro for the other without new top-level routing; pjc and pjc3 take their own
# first releases' tables the same way. The placement below made those tables.
set held_pins [level_setting pins_from]
if {$held_pins ne ""} {
    set table [open $root/flow/pins_$held_pins.txt]
    set placed 0
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name direction layer_name x0 y0 x1 y1 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
            error "pins: $name ($direction) of $held_pins is not a port of $top with that direction"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[$db getTech] findLayer $layer_name] $x0 $y0 $x1 $y1
        # DEF's FIXED is the database's FIRM
        $bpin setPlacementStatus [string map {FIXED FIRM} $status]
        incr placed
    }
    close $table
    set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
    if {$placed != $signal_ports} {
        error "pins: $placed pins of $held_pins placed, but $top has $signal_ports signal ports"
    }
    note "pins: $placed signal pins held from $held_pins"
    return
}

# ports by edge
# The sample ports stay below the upper bank row, whose outer banks close the M4 tracks at the west and
# east edges.
set sample_top [expr {$upper_y - $halo_y}]
set_io_pin_constraint -pin_names {adc_*} -region left:$strip_top-$sample_top
set_io_pin_constraint -pin_names {eq_*} -region right:$strip_top-$sample_top
set_io_pin_constraint -pin_names {cdr_*} \
    -region top:[expr {$centre_x - $cdr_half}]-[expr {$centre_x + $cdr_half}]
set_io_pin_constraint -pin_names {clk rst_n h* scan_*} -region bottom:*

# the core clock tree is rooted at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list $centre_x 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5
