set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {PJC_POWER_DEF PJC_POWER_PARASITICS PJC_POWER_ACTIVITY PJC_POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power: $name is not set"
    }
}
source [file join [file dirname [info script]] power_design.tcl]
set report $::env(PJC_POWER_REPORT)
report_activity_annotation -report_unannotated > $report
report_power -digits 6 >> $report

# window and macro counts, for the judgement
set activity [open $::env(PJC_POWER_ACTIVITY)]
set head [read $activity 4096]
close $activity
if {![regexp {\(TIMESCALE (\d+) ?ps\)} $head -> tick] || ![regexp {\(DURATION (\d+)\)} $head -> duration]} {
    error "power: no TIMESCALE in ps or DURATION in $::env(PJC_POWER_ACTIVITY)"
}
set macros [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr macros [$master getName]
    }
}
set figures [open $report a]
puts $figures "window_ps [expr {$tick * $duration}]"
dict for {master count} $macros {
    puts $figures "macro $master $count"
}
close $figures
