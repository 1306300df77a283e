# clocks, the core's at the level's period
source [file join [file dirname [info script]] pjc_level.tcl]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]

# at-speed capture
# the scan muxes take their functional inputs during capture
set_case_analysis 0 [get_ports scan_en]
# scan_mode selects the reset bypass, so the reset ports drive the local reset registers
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] pjc_common.tcl]

# ADC, equalizer and CDR
input_budget $core_arrival 271 [get_ports adc_*]
output_budget $core_arrival 305 [get_ports eq_*]
input_budget $core_arrival 441 [get_ports cdr_pd_error]
output_budget $core_arrival 441 [get_ports cdr_pred_phase]

# resets, timed through the bypass
input_budget $core_arrival $core_half [get_ports rst_n]
input_budget $fabric_arrival $fabric_half [get_ports hresetn]
