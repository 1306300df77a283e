# Timing through the freeze ECO's logic at one corner, for its record.
#
# Environment: PJC_PATHS_DB (database), PJC_PATHS_SPEF (its extracted parasitics), PJC_CORNER (SS or FF, the only
# corner loaded), PJC_PATHS_REGISTERS (patterns of the changed and new registers), PJC_PATHS_OUT (report).
# For each pattern, the worst setup and hold slack in mission mode over the data pins of its registers, then the
# worst setup and hold path into any of them.
foreach name {PJC_PATHS_DB PJC_PATHS_SPEF PJC_CORNER PJC_PATHS_REGISTERS PJC_PATHS_OUT} {
    if {![info exists ::env($name)]} {
        error "freeze_paths: $name is not set"
    }
}
set scenes {}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(PJC_PATHS_DB)
set ::clock_tree_built 1
source $root/flow/modes.tcl
define_scene func_$corner -mode func -liberty [concat $views($corner) $macro_views]
set_mode func
set_propagated_clock [all_clocks]
source $root/flow/parasitics.tcl
read_spef $::env(PJC_PATHS_SPEF)

set report [open $::env(PJC_PATHS_OUT) w]
puts $report "corner $corner, mode func"
puts $report [format "%-42s %9s %12s %12s" registers count "setup (ps)" "hold (ps)"]
set all_pins {}
set patterns [open $::env(PJC_PATHS_REGISTERS)]
foreach line [split [read $patterns] \n] {
    set pattern [string trim [lindex [split $line #] 0]]
    if {$pattern eq ""} {
        continue
    }
    # bracket characters of the names are literal, and * is the only wildcard
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pattern]$*/D]
    if {![llength $pins]} {
        error "freeze_paths: no register matches $pattern"
    }
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        lappend all_pins $pin
    }
    puts $report [format "%-42s %9d %12.1f %12.1f" $pattern [llength $pins] $setup $hold]
}
close $patterns
puts $report ""
foreach delay {max min} {
    with_output_to_variable text {report_checks -path_delay $delay -to $all_pins -digits 1 -format full_clock_expanded}
    puts $report $text
}
close $report
