foreach name {PJC_TRIAL_DB PJC_TRIAL_SPEF PJC_TRIAL_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "reserve trial: $name is not set"
    }
}
foreach name {PJC_TRIAL_DB PJC_TRIAL_SPEF} {
    if {![file readable $::env($name)]} {
        error "reserve trial: cannot read $::env($name)"
    }
}

# design at SS with the sign-off parasitics
set scenes {}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(PJC_TRIAL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
source $root/flow/modes.tcl
define_scene func_SS -mode func -liberty [concat $views(SS) $macro_views]
set_mode func
source $root/flow/parasitics.tcl
read_spef $::env(PJC_TRIAL_SPEF)

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_slack {inst pin} {
    set value [get_property [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] \
        -filter "name == $pin"] slack_max]
    if {$value eq "" || $value > 1e20} {
        error "reserve trial: [$inst getName]/$pin is not timed"
    }
    return $value
}

# the register of each bank with the least setup slack: the reserved output, configuration and register-block
# registers, the ADC pin registers, and for the CDR inputs the stage after the pin registers
set banks {
    cdr_out  u_summer.cdr_pred_phase*
    cdr_in   u_gcf.error_transport*
    adc      u_interp.word*
    eq       u_interp.eq_data*
    config   u_cdc.cfg_*
    regs     u_regs.*
}
set trials {}
foreach {bank pattern} $banks {
    set worst ""
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set slack [pin_slack $inst D]
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $inst $slack]
        }
    }
    if {$worst eq ""} {
        error "reserve trial: no register of bank $bank"
    }
    lappend trials $bank {*}$worst
}

# the nearest spare AND2x2 and its cluster's tie-high
proc nearest_spare {inst taken} {
    lassign [centre_of $inst] x y
    set best ""
    foreach spare [$::block getInsts] {
        set name [$spare getName]
        if {![string match spare_*AND2x2* $name] || $name in $taken} {
            continue
        }
        lassign [centre_of $spare] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $spare $distance]
        }
    }
    return $best
}

# the slack that each trial must leave, 0 unless the environment asks for more
set margin [expr {[info exists ::env(PJC_TRIAL_MARGIN_PS)] ? $::env(PJC_TRIAL_MARGIN_PS) : 0}]
set report [open $::env(PJC_TRIAL_OUT) w]
puts $report "database $::env(PJC_TRIAL_DB), parasitics $::env(PJC_TRIAL_SPEF), corner SS, mode func"
puts $report "a spare AND2x2 with its other input high is put ahead of each register's data input; the new wires are"
puts $report "timed by the placement estimate, whose change of slack is taken off the extracted slack"
puts $report ""
puts $report [format "%-8s %-52s %-32s %9s %9s %10s %10s" bank register spare detour_um extracted estimate_cost trial_ps]
set taken {}
set failed 0
foreach {bank inst extracted} $trials {
    lassign [nearest_spare $inst $taken] spare distance
    lappend taken [$spare getName]
    set data [[$inst findITerm D] getNet]
    set driver ""
    foreach iterm [$data getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [centre_of $inst] x y
    lassign [centre_of $spare] sx sy
    set detour [expr {$driver eq "" ? 2.0 * $distance / $dbu : \
        ($distance + abs([lindex [centre_of $driver] 0] - $sx) + abs([lindex [centre_of $driver] 1] - $sy) \
         - abs([lindex [centre_of $driver] 0] - $x) - abs([lindex [centre_of $driver] 1] - $y)) / double($dbu)}]

    estimate_parasitics -placement
    set before [pin_slack $inst D]

    # the trial edit
    $spare setDoNotTouch 0
    set cluster [lindex [split [$spare getName] _] 1]
    set high [$block findInst spare_${cluster}_tie_high]
    if {$high eq "NULL"} {
        set high [$block findInst spare_g00_tie_high]
    }
    $high setDoNotTouch 0
    set high_net [$block findNet trial_high_$bank]
    if {$high_net eq "NULL"} {
        set high_net [odb::dbNet_create $block trial_high_$bank]
    }
    if {[[$high findITerm H] getNet] eq "NULL"} {
        [$high findITerm H] connect $high_net
    } else {
        set high_net [[$high findITerm H] getNet]
    }
    foreach pin {A B} {
        set iterm [$spare findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
        $iterm disconnect
    }
    [$spare findITerm A] connect $data
    [$spare findITerm B] connect $high_net
    set gated [odb::dbNet_create $block trial_gated_$bank]
    [$spare findITerm Y] connect $gated
    $inst setDoNotTouch 0
    [$inst findITerm D] disconnect
    [$inst findITerm D] connect $gated
    estimate_parasitics -placement
    set after [pin_slack $inst D]
    set cost [expr {$before - $after}]
    set trial [expr {$extracted - $cost}]
    if {$trial < $margin} {
        incr failed
    }
    puts $report [format "%-8s %-52s %-32s %9.1f %9.1f %10.1f %10.1f" $bank [$inst getName] [$spare getName] \
        $detour $extracted $cost $trial]
}
puts $report ""
puts $report [expr {$failed ? "reserve trial: $failed banks keep less than $margin ps of setup with a spare gate" \
    : "reserve trial: every bank keeps at least $margin ps of setup with a spare gate"}]
close $report
puts [exec cat $::env(PJC_TRIAL_OUT)]
if {$failed} {
    error "reserve trial: $failed banks keep less than $margin ps of setup with a spare gate"
}
