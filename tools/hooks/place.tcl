# legality, the supply grid and setup; hold and clock pulse widths wait for the clock tree
check_run {placement power_grid timed setup}
