# ports by edge
# The sample ports stay below the upper bank row, whose outer banks close the M4 tracks at the west and
# east edges.
set sample_top [expr {$upper_y - $halo_y}]
set_io_pin_constraint -pin_names {adc_*} -region left:$strip_top-$sample_top
set_io_pin_constraint -pin_names {eq_*} -region right:$strip_top-$sample_top
set_io_pin_constraint -pin_names {cdr_*} \
    -region top:[expr {$centre_x - $cdr_half}]-[expr {$centre_x + $cdr_half}]
set_io_pin_constraint -pin_names {clk rst_n h* scan_*} -region bottom:*

# the core clock tree is rooted at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list $centre_x 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5
