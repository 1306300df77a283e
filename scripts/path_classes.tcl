foreach name {PJC_PATHS_DB PJC_PATHS_SPEF PJC_CORNER PJC_PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "path_classes: $name is not set"
    }
}
if {![file readable $::env(PJC_PATHS_DB)]} {
    error "path_classes: cannot read the database $::env(PJC_PATHS_DB)"
}
if {$::env(PJC_PATHS_SPEF) ne "placement" && ![file readable $::env(PJC_PATHS_SPEF)]} {
    error "path_classes: cannot read the parasitics $::env(PJC_PATHS_SPEF)"
}

# design at one corner
set scenes {}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
read_db $::env(PJC_PATHS_DB)
set block [ord::get_db_block]

# The tree is detected rather than taken from the environment: once it is built, the clk port drives a buffer
# or inverter, and before it only registers and clock gates.
set ::clock_tree_built 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set ::clock_tree_built 1
    }
}
source $root/flow/modes.tcl
define_scene func_$corner -mode func -liberty [concat $views($corner) $macro_views]
set_mode func

source $root/flow/parasitics.tcl
if {$::env(PJC_PATHS_SPEF) eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    read_spef $::env(PJC_PATHS_SPEF)
    set parasitics "extracted ($::env(PJC_PATHS_SPEF))"
}

# classes
# Each class is a list of alternatives, each a start and an end: any, a port pattern, a register pattern (the
# SRAM macros left out), an SRAM pattern or a clock. Classes may share a path, such as an SRAM output straight
# into another SRAM, and it then counts in both.
set classes {
    adc          {{{port adc_*} any}}
    eq           {{any {port eq_*}}}
    cdr_in       {{{port cdr_pd_error*} any}}
    cdr_out      {{any {port cdr_pred_phase*}}}
    sram_in      {{any {sram *}}}
    sram_out     {{{sram *} any}}
    engine       {{{register g_engine*} {register g_engine*}}}
    comb         {{{register u_gcf.*} {register u_gcf.*}}}
    summer       {{{register u_summer.*} {register u_summer.*}}}
    interpolator {{{register u_interp*} {register u_interp*}}}
    registers    {{{clock hclk} any} {{clock clk} {clock hclk}}}
}

proc side_objects {class side} {
    lassign $side kind pattern
    switch $kind {
        port {set objects [get_ports -quiet $pattern]}
        register {set objects [get_cells -quiet -filter "ref_name !~ fake*" $pattern]}
        sram {set objects [get_cells -quiet -filter "ref_name =~ fake*" $pattern]}
        clock {set objects [get_clocks -quiet $pattern]}
        default {error "path_classes: unknown kind $kind in class $class"}
    }
    if {![llength $objects]} {
        error "path_classes: $kind $pattern of class $class matches nothing"
    }
    return $objects
}

proc clock_name {clock} {
    if {$clock eq "" || [string match *_0000000000000000_p_* $clock]} {
        return ""
    }
    return [get_name $clock]
}

# the instance of a pin, or the port itself
proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin]]
    }
    set instance [$pin instance]
    set kind [expr {[string match fake* [get_name [$instance cell]]] ? "sram" : "register"}]
    return [list $kind [get_full_name $instance]]
}

proc side_matches {side pin clock} {
    lassign $side kind pattern
    if {$kind eq "any"} {
        return 1
    }
    if {$kind eq "clock"} {
        return [string equal $pattern $clock]
    }
    lassign [owner $pin] owner_kind name
    return [expr {$owner_kind eq $kind && [string match $pattern $name]}]
}

proc path_in_class {path alternatives} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set launch [clock_name [get_property $path startpoint_clock]]
    set capture [clock_name [get_property $path endpoint_clock]]
    foreach alternative $alternatives {
        lassign $alternative from to
        if {[side_matches $from $start $launch] && [side_matches $to $end $capture]} {
            return 1
        }
    }
    return 0
}

# worst path of each endpoint in a path list, slack in ps
proc endpoint_worst {paths} {
    set worst {}
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
            dict set worst $pin [list $slack $path]
        }
    }
    return $worst
}

proc summary {class worst} {
    set count 0
    set failing 0
    set total 0.0
    set low 1e30
    set low_path ""
    dict for {pin entry} $worst {
        lassign $entry slack path
        incr count
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        if {$slack < $low} {
            set low $slack
            set low_path $path
        }
    }
    return [dict create class $class endpoints $count worst $low failing $failing total $total path $low_path]
}

set started [clock seconds]
set rows {}
dict for {class alternatives} $classes {
    set paths {}
    foreach alternative $alternatives {
        set options {}
        lassign $alternative from to
        if {$from ne "any"} {
            lappend options -from [side_objects $class $from]
        }
        if {$to ne "any"} {
            lappend options -to [side_objects $class $to]
        }
        lappend paths {*}[find_timing_paths -path_delay max {*}$options -group_path_count 1000000 -endpoint_path_count 1]
    }
    set worst [endpoint_worst $paths]
    if {![dict size $worst]} {
        error "path_classes: class $class has no timed endpoint"
    }
    lappend rows [summary $class $worst]
}

# Endpoints whose worst path falls in no class make the last row, so that the design's worst path stands in
# some row. That row may be empty.
set all_worst [endpoint_worst [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1]]
if {![dict size $all_worst]} {
    error "path_classes: no timed endpoint in the design"
}
set other {}
set shared 0
dict for {pin entry} $all_worst {
    set matches 0
    dict for {class alternatives} $classes {
        incr matches [path_in_class [lindex $entry 1] $alternatives]
    }
    if {!$matches} {
        dict set other $pin $entry
    } elseif {$matches > 1} {
        incr shared
    }
}
lappend rows [summary other $other]

set design_worst [expr {[sta::worst_slack -max] * 1.0}]
set row_worst 1e30
foreach row $rows {
    set row_worst [expr {min($row_worst, [dict get $row worst])}]
}
if {abs($row_worst - $design_worst) > 0.05} {
    error [format "path_classes: worst row %.2f ps against design worst %.2f ps" $row_worst $design_worst]
}

# report
proc pin_label {pin} {
    if {$pin eq ""} {
        return -
    }
    return [get_full_name $pin]
}
set report [open $::env(PJC_PATHS_OUT) w]
puts $report "database $::env(PJC_PATHS_DB)"
puts $report "parasitics $parasitics"
puts $report "corner $corner, mode func, clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}]"
puts $report [format "design worst setup slack %.1f ps, timed endpoints %d, endpoints whose worst path is in two or more classes %d" \
    $design_worst [dict size $all_worst] $shared]
puts $report ""
puts $report [format "%-13s %9s %10s %8s %11s  %-48s %s" class endpoints "worst_ps" failing "tns_ps" startpoint endpoint]
foreach row $rows {
    set path [dict get $row path]
    if {$path eq ""} {
        puts $report [format "%-13s %9d %10s %8d %11.1f  %-48s %s" [dict get $row class] 0 - 0 0 - -]
        continue
    }
    puts $report [format "%-13s %9d %10.1f %8d %11.1f  %-48s %s" [dict get $row class] [dict get $row endpoints] \
        [dict get $row worst] [dict get $row failing] [dict get $row total] \
        [pin_label [get_property $path startpoint]] [pin_label [get_property $path endpoint]]]
}

# worst path of the three worst classes
set ranked [lsort -real -index 1 [lmap row $rows {
    if {[dict get $row path] eq ""} continue
    list [dict get $row class] [dict get $row worst] [dict get $row path]
}]]
foreach entry [lrange $ranked 0 2] {
    lassign $entry class slack path
    puts $report ""
    puts $report [format "worst path of class %s (%.1f ps)" $class $slack]
    with_output_to_variable text {
        report_checks -path_delay max -from [get_property $path startpoint] -to [get_property $path endpoint] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    puts $report $text
}
close $report
puts "path_classes: wrote $::env(PJC_PATHS_OUT) in [expr {[clock seconds] - $started}] s of analysis"
