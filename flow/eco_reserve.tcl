# A level with an ECO reserve keeps setup room for one spare gate and its detour on the paths that end at the
# output port registers, the configuration registers and the register block. An uncertainty set on a clock pin
# replaces the clock's own there, so the pins get the clock's setup uncertainty plus the reserve, and every
# repair and recovery pass of the layout leaves the reserve as slack. The sign-off constraints do not carry it.
set eco_reserve [level_setting eco_reserve]
if {$eco_reserve > 0} {
    set constraints [open $root/constraints/pjc_common.tcl]
    set found [regexp -line {^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]} [read $constraints] -> clock_setup_uncertainty]
    close $constraints
    if {!$found} {
        error "eco reserve: no setup uncertainty for all clocks in the constraints"
    }
    set reserve_block [ord::get_db_block]

    # Port registers are those that drive an output port through buffers and inverters. The registers behind
    # input ports are left out: on the CDR inputs the hold buffers that the fast corner needs take the room,
    # and a change to an input bit goes on the next stage after its pin register.
    set reserved {}
    foreach bterm [$reserve_block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "OUTPUT" || [regexp {^scan_} [$bterm getName]] || $net eq "NULL"} {
            continue
        }
        set driver [driver_past_buffers $net]
        if {$driver ne "" && [[$driver getMaster] isSequential] && ![string match ICG* [[$driver getMaster] getName]]} {
            lappend reserved [$driver getName]
        }
    }

    # configuration and register-block registers
    foreach inst [$reserve_block getInsts] {
        set name [$inst getName]
        if {[string match u_cdc.cfg_* $name] || [string match u_regs.* $name]} {
            if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend reserved $name
            }
        }
    }

    set reserved_pins {}
    foreach name [lsort -unique $reserved] {
        set inst [$reserve_block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        lappend reserved_pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "name == CLK"]
    }
    if {![llength $reserved_pins]} {
        error "eco reserve: no register found"
    }
    set reserve_modes [expr {[info exists modes] ? $modes : {}}]
    foreach mode [expr {[llength $reserve_modes] ? $reserve_modes : {""}}] {
        if {$mode ne ""} {
            set_mode $mode
        }
        set_clock_uncertainty -setup [expr {$clock_setup_uncertainty + $eco_reserve}] $reserved_pins
    }
    if {[llength $reserve_modes]} {
        set_mode func
    }
    puts [format "eco reserve: %.0f ps at %d registers" $eco_reserve [llength $reserved_pins]]
}
