set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists ::env(PJC_BUILD)] ? $::env(PJC_BUILD) : "build/pjc"}]
# the level that the build makes, and its top module, which names its views; a revision of a macro keeps the
# macro's module name under a level of its own
set level [expr {[info exists ::env(PJC_LEVEL)] ? $::env(PJC_LEVEL) : "pjc"}]
set top [expr {[info exists ::env(PJC_TOP)] && $::env(PJC_TOP) ne "" ? $::env(PJC_TOP) : $level}]
source [file join $root flow levels.tcl]
set threads [expr {[info exists ::env(PJC_THREADS)] ? $::env(PJC_THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/reports
set_thread_count $threads

# timing views
# SS at 0.63 V and 100 C times setup and FF times hold. The SRAM views exist at one corner and serve both, and
# are read after the cells, since the first library sets the units.
set cells $platform/lib/NLDM
foreach corner {SS FF} {
    set views($corner) {}
    foreach flavour {LVT RVT SLVT} {
        lappend views($corner) $cells/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
        lappend views($corner) $cells/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend views($corner) $cells/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
        }
    }
}
set macro_views [list $cells/fakeram7_64x28.lib $cells/fakeregfile_32x46.lib]
set corner [expr {[info exists ::env(PJC_CORNER)] ? $::env(PJC_CORNER) : "SS"}]
foreach view [concat $views($corner) $macro_views] {
    read_liberty $view
}

# the first cell ahead of a net that is no buffer or inverter, or none
proc driver_past_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
