set root [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {PJC_POWER_DEF PJC_POWER_PARASITICS PJC_POWER_ACTIVITY PJC_POWER_INSTANCES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_instances: $name is not set"
    }
}
foreach name {PJC_POWER_DEF PJC_POWER_ACTIVITY} {
    if {![file readable $::env($name)]} {
        error "power_instances: $name $::env($name) cannot be read"
    }
}
if {$::env(PJC_POWER_PARASITICS) ne "placement" && ![file readable $::env(PJC_POWER_PARASITICS)]} {
    error "power_instances: PJC_POWER_PARASITICS $::env(PJC_POWER_PARASITICS) cannot be read"
}
source [file join [file dirname [info script]] power_design.tcl]

# every leaf instance
set scene [sta::cmd_scene]
set instances [get_cells *]
set clocked {}
set clocked_internal {}
set table [open $::env(PJC_POWER_INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set rows 0
set sum 0.0
foreach instance $instances {
    set cell [get_property $instance ref_name]
    set power [sta::instance_power $instance $scene]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] $cell {*}$power] \t]
    incr rows
    set sum [expr {$sum + [lindex $power 3]}]
    if {[regexp {^(SDF|DFF|ICG)} $cell]} {
        lappend clocked $instance
        lappend clocked_internal [lindex $power 0]
    }
}
close $table
if {$rows == 0 || $sum <= 0.0} {
    file delete $::env(PJC_POWER_INSTANCES)
    error "power_instances: no instance power ($rows instances, [format %.3e $sum] W)"
}
puts "power_instances: $rows instances, total [format %.6e $sum] W"

# clock share of flip-flops and clock gates
# Every pin of these cells but CLK and GCLK is set to zero activity, and the power is computed again. What remains of
# the internal power is what the clock pin and the gated clock alone cause. The zeroed output pins also change the
# switching power of their nets, so only the internal column of this pass is used.
set share_file [expr {[info exists ::env(PJC_POWER_CLOCK_SHARE)] && $::env(PJC_POWER_CLOCK_SHARE) ne "" \
    ? $::env(PJC_POWER_CLOCK_SHARE) : "[file rootname $::env(PJC_POWER_INSTANCES)].clock.tsv"}]
# Every activity is read before the first is set, because a read after a change propagates the whole design again.
set density {}
set quiet {}
foreach instance $clocked {
    set clock_density 0.0
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [get_property $pin lib_pin_name]
        if {$port eq "CLK"} {
            set clock_density [lindex [get_property $pin activity] 0]
        } elseif {$port ne "GCLK"} {
            lappend quiet $pin
        }
    }
    lappend density $clock_density
}
foreach pin $quiet {
    sta::set_power_pin_activity $pin 0 0
}
set share [open $share_file w]
puts $share "instance\tcell\tinternal_w\tclock_internal_w\tclock_density"
set rows 0
foreach instance $clocked internal $clocked_internal clock_density $density {
    set clock_power [lindex [sta::instance_power $instance $scene] 0]
    puts $share [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] \
        $internal $clock_power $clock_density] \t]
    incr rows
}
close $share
if {$rows == 0} {
    file delete $share_file
    error "power_instances: no flip-flop or clock gate in the design"
}
puts "power_instances: clock share of $rows flip-flops and clock gates in $share_file"
