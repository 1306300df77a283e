set_thread_count [expr {[info exists ::env(PJC_THREADS)] ? $::env(PJC_THREADS) : 1}]

# views
# The first library read sets the units, so the cells come before the SRAMs.
set cells $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $cells/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib
    read_liberty $cells/asap7sc7p5t_INVBUF_${flavour}_TT_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $cells/asap7sc7p5t_${group}_${flavour}_TT_nldm_211120.lib.gz
    }
}
read_liberty $cells/fakeram7_64x28.lib
read_liberty $cells/fakeregfile_32x46.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_lef $platform/lef/fakeregfile_32x46.lef
read_def $::env(PJC_POWER_DEF)

# mission mode, with the clocks through the built tree
read_sdc $root/constraints/pjc_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(PJC_POWER_PARASITICS) eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(PJC_POWER_PARASITICS)
}

# the activity's scope is the top module, which a revision of a macro keeps from the macro
if {[info exists ::env(PJC_TOP)] && $::env(PJC_TOP) ne ""} {
    set scope $::env(PJC_TOP)
} else {
    set scope [expr {[info exists ::env(PJC_LEVEL)] ? $::env(PJC_LEVEL) : "pjc"}]
}
read_saif -scope $scope $::env(PJC_POWER_ACTIVITY)
