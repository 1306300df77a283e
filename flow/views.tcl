source [file join [file dirname [info script]] setup.tcl]

# One session a corner, with only that corner's cells loaded, so that each view keeps its own delays.
# The SDC is read without driving cells, because the integrating level drives the ports itself.
read_db $build/final.odb
read_sdc $root/constraints/pjc_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

file mkdir $build/views
write_timing_model -library_name pjc_$corner $build/views/pjc_$corner.lib

# corner-free views, written once with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/pjc.lef
    write_verilog $build/views/pjc.v
    write_sdc -no_timestamp $build/views/pjc.sdc
    file copy -force $build/final.spef $build/views/pjc.spef
    file copy -force $build/final.gds $build/views/pjc.gds
}
