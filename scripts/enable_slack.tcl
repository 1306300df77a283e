# Setup slack at SS of every spare clock gate's enable and every region gate's enable, in function and in capture,
# on the routed layout with the sign-off parasitics, against a reserve of 20 ps, and of the region registers' data
# inputs, which need only meet setup. Then a trial of a metal-only change
# in the region whose enables have the least slack: its region gate is tied open and one spare gate leaves the
# region's enable net, as a change that takes that gate's flip-flop makes them, and the slack left to the region's
# other enables is reported. The edited nets are timed by the placement estimate, whose change of slack is taken
# off the extracted slack.
foreach name {PJC_ENABLE_DB PJC_ENABLE_SPEF PJC_ENABLE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "enable slack: $name is not set"
    }
}
set reserve 20.0
set scenes {}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(PJC_ENABLE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
source $root/flow/modes.tcl
foreach mode {func capture} {
    define_scene ${mode}_SS -mode $mode -liberty [concat $views(SS) $macro_views]
}
source $root/flow/parasitics.tcl
read_spef $::env(PJC_ENABLE_SPEF)

proc enable_slack {inst mode} {
    set_mode $mode
    set value [get_property [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] \
        -filter "name == ENA"] slack_max]
    if {$value eq "" || $value > 1e20} {
        error "enable slack: [$inst getName]/ENA is not timed in $mode"
    }
    return $value
}

# every enable of a spare or region gate
set gates {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {![llength $gates]} {
    error "enable slack: no spare clock gate in the layout"
}
set report [open $::env(PJC_ENABLE_OUT) w]
puts $report "database $::env(PJC_ENABLE_DB), parasitics $::env(PJC_ENABLE_SPEF), corner SS, reserve $reserve ps"
# a pin's slack is the worst over the loaded scenes (function and capture at SS); each mode is also read alone
puts $report [format "%-32s %-10s %10s %10s" gate region func_ps capture_ps]
set short 0
set worst {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
    set net [[$inst findITerm ENA] getNet]
    set region [expr {[regexp {^spare_(.+)_region_enable$} [$net getName] -> name] ? $name : "-"}]
    set func [enable_slack $inst func]
    set capture [enable_slack $inst capture]
    set extracted([$inst getName]) $capture
    puts $report [format "%-32s %-10s %10.1f %10.1f" [$inst getName] $region $func $capture]
    if {min($func, $capture) < $reserve} {
        incr short
    }
    if {$region ne "-" && ($worst eq "" || $capture < [lindex $worst 1])} {
        set worst [list $region $capture]
    }
}
puts $report [format "%d enables, %d with less than %.0f ps in function or capture" [llength $gates] $short $reserve]

# In capture the reset port's half-period budget now ends at the region registers' data inputs, which are timed
# as the design's local reset registers are and need only meet setup.
puts $report ""
puts $report [format "%-32s %10s" "region register" slack_ps]
set registers 0
set late 0
foreach inst [$block getInsts] {
    if {![string match spare_*_region_copy [$inst getName]]} {
        continue
    }
    set value [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] slack_max]
    if {$value eq "" || $value > 1e20} {
        error "enable slack: [$inst getName]/D is not timed"
    }
    puts $report [format "%-32s %10.1f" [$inst getName] $value]
    if {$value < 0} {
        incr late
    }
    incr registers
}
puts $report "$registers region registers, $late short of setup"

# trial in the region with the least capture slack
set failed 0
if {$worst eq ""} {
    puts $report ""
    puts $report "no spare clock gate on a region's enable net, so no trial"
    close $report
    puts [exec cat $::env(PJC_ENABLE_OUT)]
    error "enable slack: $short enables short of $reserve ps, $late region registers short of setup, no region for the trial"
}
set region [lindex $worst 0]
set enable [$block findNet spare_${region}_region_enable]
set region_gate [$block findInst spare_${region}_region_gate]
set others {}
set taken ""
foreach iterm [$enable getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match spare_*_gate_* [$inst getName]]} {
        if {$taken eq ""} {
            set taken $inst
        } else {
            lappend others $inst
        }
    }
}
if {$taken eq "" || ![llength $others]} {
    close $report
    error "enable slack: region $region has too few spare gates on its enable net for the trial"
}
estimate_parasitics -placement
foreach inst $others {
    set before([$inst getName]) [enable_slack $inst capture]
}
set open_net [odb::dbNet_create $block trial_region_open]
set open_tie [$block findInst spare_${region}_region_open]
$open_tie setDoNotTouch 0
[$open_tie findITerm H] connect $open_net
foreach inst [list $region_gate $taken] {
    $inst setDoNotTouch 0
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $open_net
}
estimate_parasitics -placement
puts $report ""
puts $report "trial in region $region: [$region_gate getName] tied open and [$taken getName] off the enable net"
puts $report [format "%-32s %10s %10s %10s" gate extracted cost trial_ps]
foreach inst $others {
    set name [$inst getName]
    set cost [expr {$before($name) - [enable_slack $inst capture]}]
    set trial [expr {$extracted($name) - $cost}]
    if {$trial < $reserve} {
        incr failed
    }
    puts $report [format "%-32s %10.1f %10.1f %10.1f" $name $extracted($name) $cost $trial]
}
close $report
puts [exec cat $::env(PJC_ENABLE_OUT)]
if {$short || $failed || $late} {
    error "enable slack: $short enables short of $reserve ps, $failed after the trial, $late region registers short of setup"
}
