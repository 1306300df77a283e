source [file join [file dirname [info script]] setup.tcl]

# scratch copy: every net but the change's own is special wiring, which the router keeps
source $root/flow/lef.tcl
read_def $build/metal_scratch.def
source $root/flow/layers.tcl

# The clock nets are held with the rest. A change that rewired one would need a pass of its own ahead of the
# data nets, so it stops the stage.
set block [ord::get_db_block]
set changed [open $build/metal_nets.txt]
foreach name [read $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "metal route: no net $name in the scratch copy"
    }
    if {[$net getSigType] eq "CLOCK"} {
        error "metal route: the change rewires the clock net $name"
    }
}
close $changed

# PJC_METAL_LAYERS (such as M2-M4) holds the new wiring to those layers, for a scratch copy in which the touched
# nets keep their base wire
if {[info exists ::env(PJC_METAL_LAYERS)] && $::env(PJC_METAL_LAYERS) ne ""} {
    set layers $::env(PJC_METAL_LAYERS)
    lassign [split $layers -] bottom top
    set_routing_layers -signal $layers
    set_global_routing_layer_adjustment $layers 0.25
    global_route -verbose -congestion_report_file $build/reports/metal_congestion.rpt
    detailed_route -output_drc $build/reports/metal_route_drc.rpt -verbose 1 \
        -bottom_routing_layer $bottom -top_routing_layer $top
} else {
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -verbose -congestion_report_file $build/reports/metal_congestion.rpt
    detailed_route -output_drc $build/reports/metal_route_drc.rpt -verbose 1
}
write_def $build/metal_routed.def
