source [file join [file dirname [info script]] setup.tcl]

# the base's layout with the change's nets routed, as the database of the final stage, which adds no fill
# where the base's fill stands
source $root/flow/lef.tcl
read_def $build/metal_spliced.def
source $root/flow/layers.tcl
check_placement -verbose
write_db $build/eco.odb
write_def $build/eco.def

# PJC_METAL_KEEP=1: the router's rule check runs on the result. The scratch copy's own report can't stand for it
# there, since each tap meets the kept wire as another net's shape.
if {[info exists ::env(PJC_METAL_KEEP)] && $::env(PJC_METAL_KEEP) eq "1"} {
    drt::check_drc -output_file $build/reports/metal_drc.rpt
    set report [open $build/reports/metal_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    if {$violations > 0} {
        error "metal db: $violations rule violations on the result, see $build/reports/metal_drc.rpt"
    }
    puts "metal db: no rule violations on the result"
}
