# clocks, the core's at the level's period
source [file join [file dirname [info script]] pjc_level.tcl]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# mission mode
# both scan controls are held low, which keeps the scan muxes and the reset bypass out of every path
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] pjc_common.tcl]

# ADC, equalizer and CDR
input_budget $core_arrival 271 [get_ports adc_*]
output_budget $core_arrival 305 [get_ports eq_*]
input_budget $core_arrival 441 [get_ports cdr_pd_error]
output_budget $core_arrival 441 [get_ports cdr_pred_phase]

# asynchronous resets
# rst_n and hresetn only clear the pjc_reset_sync flip-flops here, so the wire is bounded like a crossing
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# removal is not checked, because the two-flop synchronizer absorbs a release at any point of the cycle
set_false_path -hold -from [get_ports {rst_n hresetn}]
