# behind the tree every check applies: legality, grid, clocks, setup, hold and limits
check_run {placement power_grid clocked setup hold limits}
# The timer counts input ports that no logic reads (htrans[0] and hwdata[31:28]) as unconstrained ends. The final
# stage lists every unconstrained end and fails on any other.
check_run -note {timed off "input ports that no logic reads are unconstrained ends; the final stage fails on any other"}
