set root [file dirname [file dirname [file normalize [info script]]]]
set build [expr {[info exists env(PJC_BUILD)] ? $env(PJC_BUILD) : "build/pjc"}]
# the level names the top module, unless a revision keeps the macro's name
set level [expr {[info exists env(PJC_LEVEL)] ? $env(PJC_LEVEL) : "pjc"}]
if {[info exists env(PJC_TOP)] && $env(PJC_TOP) ne ""} {
    set level $env(PJC_TOP)
}
set threads [expr {[info exists env(PJC_THREADS)] ? $env(PJC_THREADS) : 4}]
if {![llength $argv]} {
    error "synth.tcl: name the RTL files, package first"
}
file mkdir $build

# libraries, SS at 0.63 V and 100 C
set cells $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set views $env(FLOW_HOME)/platforms/asap7/lef
read_liberty $cells/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach flavour {LVT RVT} {
    read_liberty $cells/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
        read_liberty $cells/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
    }
}
read_liberty $cells/fakeram7_64x28.lib
read_liberty $cells/fakeregfile_32x46.lib
read_lef -tech $views/asap7_tech_1x_201209.lef
read_lef $views/asap7sc7p5t_28_L_1x_220121a.lef $views/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $views/fakeram7_64x28.lef $views/fakeregfile_32x46.lef

# cells
# flip-flops are kept to DFFHQNx1 to x3, which the scan swap replaces with SDFHx*, and DFFASRHQNx1 for the reset synchronizers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# design
read_rtl -top $level {*}$argv
set_thread_count $threads

# registers as written, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# reset selection
# its kit cells are held, since a rebuilt selection gets a consensus term that keeps the reset port on the
# mission-mode path
set reset_select_cells [get_cells -hierarchical {*.u_reset_invert *.u_reset_select}]
if {[llength $reset_select_cells] != 4} {
    error "synth.tcl: expected four reset selection cells, found [llength $reset_select_cells]"
}
set_dont_touch $reset_select_cells

# clock gates
# the pjc_clock_gate cells are held, since one whose enable turned out constant would otherwise be removed
set instantiated_gates [get_cells -hierarchical *.u_cell]
if {![llength $instantiated_gates]} {
    error "synth.tcl: no pjc_clock_gate cell found"
}
set_dont_touch $instantiated_gates
# an inferred gate takes 16 bits at least, since smaller sets cost more in gates and tree depth than they save
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16

read_sdc -read_dir /opt/signoff $root/constraints/pjc_func.sdc

# the port budgets count from the registers' mean clock arrival, not from the clock port, so no tree depth is put
# in front of the registers; the tree behind the clock gates is still estimated
set_clock_latency 0 [all_clocks]

# synthesis, with the stages that guide the equivalence check
synthesize -effort high -stages $build/synth_stages
write_hints $build/synth_stages
write_netlist $build/synth.v
write_register_record $build/synth_registers.tsv

# reports
report_results > $build/synth_results.txt
report_cell_usage > $build/synth_cells.txt
report_estimate -path_count 4 > $build/synth_estimate.txt
report_wns > $build/synth_timing.txt
report_tns >> $build/synth_timing.txt
report_checks -path_count 10 -format end >> $build/synth_timing.txt
report_checks -path_count 3 >> $build/synth_timing.txt
