# the level's core period, which bounds the crossings in every mode
source [file join [file dirname [info script]] pjc_level.tcl]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

# scan shift
# scan_en opens every clock gate and selects the scan inputs, and scan_mode selects the reset bypass
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] pjc_common.tcl]

# the remaining ports at half the shift period
input_budget $core_arrival $core_half [get_ports {adc_* cdr_pd_error rst_n}]
output_budget $core_arrival $core_half [get_ports {eq_* cdr_pred_phase}]
input_budget $fabric_arrival $fabric_half [get_ports hresetn]
