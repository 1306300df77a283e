source [file join [file dirname [info script]] setup.tcl]

# One session a corner, with only that corner's cells loaded, so that each view keeps its own delays.
# The SDC is read without driving cells, because the integrating level drives the ports itself.
read_db $build/final.odb
read_sdc $root/constraints/pjc_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

file mkdir $build/views
write_timing_model -library_name ${level}_$corner $build/views/${top}_$corner.lib

# corner-free views, written once with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$top.lef
    write_verilog $build/views/$top.v
    write_sdc -no_timestamp $build/views/${top}_func.sdc
    file copy -force $build/final.spef $build/views/$top.spef
    file copy -force $build/final.gds $build/views/$top.gds
    # the test modes, since the integrating level times scan too; each as the timer reads it, clocks propagated
    foreach mode {shift capture} {
        read_sdc -mode $mode $root/constraints/pjc_$mode.sdc
        set_mode $mode
        set_propagated_clock [all_clocks]
        write_sdc -no_timestamp $build/views/${top}_$mode.sdc
    }

    # a revision names itself in a comment line of each text view, since the macro keeps its name
    if {$level ne $top} {
        foreach {view mark} [list $top.lef # $top.v // $top.spef // ${top}_func.sdc # ${top}_shift.sdc # ${top}_capture.sdc #] {
            set file [open $build/views/$view]
            set text [read $file]
            close $file
            set file [open $build/views/$view w]
            puts $file "$mark macro $top, revision $level"
            puts -nonewline $file $text
            close $file
        }
    }
}
