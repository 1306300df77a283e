source [file join [file dirname [info script]] setup.tcl]

# design
read_db $build/eco.odb
set ::clock_tree_built 1
source $root/flow/modes.tcl
source $root/flow/parasitics.tcl
set block [ord::get_db_block]

# fillers
# Decap cells go in first, and plain fillers take the gaps that are left.
set fillers {}
foreach flavour {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${name}_ASAP7_75t_$flavour
    }
}
# each flavour's gaps take that flavour's fillers, since the implant layers must match at the abutments
filler_placement $fillers
global_connect

# final checks
check_placement -verbose
check_antennas -report_file $build/reports/final_antennas.rpt
drt::check_drc -output_file $build/reports/final_drc.rpt

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# timing from extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef

source $root/flow/figures.tcl
write_figures $build/reports/final.rpt
write_timing $build/reports/final_timing.rpt

# Unconstrained ends other than input ports that no logic reads, the spare cells' tied inputs and the scan
# inputs that a spare flip-flop feeds stop the stage. A spare's clock gate opens only in shift, so outside it
# nothing launches from the spare.
proc spare_fed {name} {
    if {![regexp {^(.*)/SI$} $name -> inst_name]} {
        return 0
    }
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return 0
    }
    set driver [driver_past_buffers [[$inst findITerm SI] getNet]]
    return [expr {$driver ne "" && [string match spare_* [$driver getName]]}]
}
set unread {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || ![llength [$net getITerms]])} {
        lappend unread [$bterm getName]
    }
}
set unconstrained {}
foreach mode $modes {
    set_mode $mode
    with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match *Warning* $line] && $name ni $unread && $name ni $unconstrained
            && !([string match spare_* $name] && ![string match *_region_* $name]) && ![spare_fed $name]} {
            lappend unconstrained $name
        }
    }
}
set_mode func
set figures [open $build/reports/final.rpt a]
puts $figures "input ports that no logic reads: [lsort $unread]"
close $figures
if {[llength $unconstrained]} {
    error "unconstrained ends: [lsort $unconstrained]"
}

# A net that shares an instance's name makes a netlist that simulators and equivalence tools refuse.
set clashes {}
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes]} {
    error "nets named as instances: [lsort $clashes]"
}
