set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists ::env(PJC_BUILD)] ? $::env(PJC_BUILD) : "build/pjc"}]
set threads [expr {[info exists ::env(PJC_THREADS)] ? $::env(PJC_THREADS) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $build/reports
set_thread_count $threads

# timing views, SS at 0.63 V and 100 C
set cells $platform/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    read_liberty $cells/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $cells/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $cells/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
}
read_liberty $cells/fakeram7_64x28.lib
read_liberty $cells/fakeregfile_32x46.lib
