# uncertainty and variation
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views exist at the typical corner only, so they carry twice the variation of the cells
set sram_cells [get_lib_cells {*/fakeram7_64x28 */fakeregfile_32x46}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# port environment
set_load 2 [all_outputs]

# leave the drivers out (PJC_PORT_DRIVERS=0) when the block's own Liberty views are written
if {![info exists ::env(PJC_PORT_DRIVERS)] || $::env(PJC_PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set fabric_arrival [at_mean_arrival hclk]
set core_half [expr {0.5 * [get_property [get_clocks clk] period]}]
set fabric_half [expr {0.5 * [get_property [get_clocks hclk] period]}]

proc input_budget {arrival delay ports} {
    set_input_delay {*}$arrival -max $delay $ports
    set_input_delay {*}$arrival -min 0 $ports
}

proc output_budget {arrival delay ports} {
    set_output_delay {*}$arrival -max $delay $ports
    set_output_delay {*}$arrival -min 0 $ports
}

# AHB
input_budget $fabric_arrival $fabric_half [get_ports {hsel haddr htrans hwrite hsize hwdata hready}]
output_budget $fabric_arrival $fabric_half [get_ports {hrdata hreadyout hresp}]

# scan, chain 15 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
input_budget $core_arrival $core_half [get_ports [concat scan_en scan_mode $core_scan_in]]
output_budget $core_arrival $core_half [get_ports $core_scan_out]
input_budget $fabric_arrival $fabric_half [get_ports {scan_in[15]}]
output_budget $fabric_arrival $fabric_half [get_ports {scan_out[15]}]

# crossings
# requests, configuration and the held address and data reach the core through pjc_sync pairs or through
# registers that the handshake keeps still, so only the wire needs a bound, one core period of the level in every
# mode (pjc_level.tcl)
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hold is not checked into the core, because the synchronizer or the handshake absorbs a change at any time
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# acknowledge, error bit, reset flag and read data return to the fabric the same way
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hold is not checked into the fabric for the same reason
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
