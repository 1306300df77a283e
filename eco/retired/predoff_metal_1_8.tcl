# Retired: release 1.8's PRED_OFF metal patch, for pjc3_spare and pjc3_compact as synthesized from the sources of
# commit 1f68edd, whose generated gate names it takes. At that commit it is flow/predoff_metal.tcl and runs in
# make pjc3_predoff-eco and make pjc3_compact_predoff-eco; no build or CI step reads it here. The bases laid out from
# later sources take flow/predoff_metal.tcl, the same patch with their own names.
# PRED_OFF on a base's spares, pjc3_spare's or pjc3_compact's, whose synthesized netlists are the same. Each line
# takes the nearest free spare of its kind. Signals are named by a pin that sits on them in both bases' routed
# netlists, which hold whatever buffers the layouts put on a net: the driver's output where both layouts keep the
# synthesized gate, else a reader's input, as for u_regs.local_rst (read by an OR2) and hwdata[2] (its input
# buffer). scripts/match_nets.py found each pin from the net's truth table over its registers and ports.
# Flip-flops give only an inverted output, so a flip-flop's net =NAME carries the inverse of its register.

# CTRL bit 2 on hclk, loaded with ctrl_freeze: enable local_rst | (channel_done & request_config &
# !response_error), data !local_rst & request_data[24]
gate NOR2x1 predoff_ctrl_data {u_regs.ctrl_freeze$_DFFE_PP_} {A _068444_/A B {u_regs.request_data[24]$_DFFE_PP_/QN}}
flop hclk predoff_ctrl_n {u_regs.ctrl_freeze$_DFFE_PP_} =predoff_ctrl_data _079557_/Y

# request_data[24]: ctrl_pred_off on a resend, hwdata[2] for a CTRL write, hwdata[24] otherwise; the base's AND
# gate keeps the last term (!resend & !phase_config & hwdata[24])
gate NOR2x1 predoff_write_select {u_regs.request_data[24]$_DFFE_PP_} {A _078642_/Y B {u_regs.phase_config$_DFFE_PP_/QN}}
gate AND2x2 predoff_write_bit {u_regs.request_data[24]$_DFFE_PP_} {A =predoff_write_select B input181/Y}
gate NOR2x1 predoff_resend_bit {u_regs.request_data[24]$_DFFE_PP_} {A _078643_/Y B =predoff_ctrl_n}
gate OR2x2 predoff_request_bits {u_regs.request_data[24]$_DFFE_PP_} {A =predoff_write_bit B =predoff_resend_bit}
gate OR2x2 predoff_request_data {u_regs.request_data[24]$_DFFE_PP_} {A _092910_/Y B =predoff_request_bits}
connect {u_regs.request_data[24]$_DFFE_PP_/D} =predoff_request_data

# CTRL read-back: bit 2 in a local read of address 0, masked by reset as the base's bits 0 and 1 are
gate AND2x2 predoff_read_select {u_regs.hrdata[2]$_DFF_P_} {A _057372_/Y B _079372_/Y}
gate NAND2x1 predoff_read_ready_n {u_regs.hrdata[2]$_DFF_P_} {A =predoff_read_select B _068571_/Y}
gate NOR2x1 predoff_read_bit {u_regs.hrdata[2]$_DFF_P_} {A =predoff_read_ready_n B =predoff_ctrl_n}
gate OR2x2 predoff_read_data {u_regs.hrdata[2]$_DFF_P_} {A {u_regs.hrdata[2]$_DFF_P_/D} B =predoff_read_bit}
connect {u_regs.hrdata[2]$_DFF_P_/D} =predoff_read_data

# the core's PRED_OFF on clk, beside the configuration transfer and taken at the frame boundary with cfg_freeze:
# enable that of cfg_freeze's clock gate, data !local_rst & copy_data[24]; only its output crosses to the CDR
# output bank. On pjc3_spare a used spare's clock gate leaves its reset branch, which is then routed again, and in
# capture the reset port's budget leaves the branches by u_cdc 7 ps; the spare comes from a cluster whose branch
# keeps 40 ps, 32 um away (with the nearest, g29, the branch missed by 6.6 ps). A base with region gates takes
# the spare gates' enables from a register in each region, so there the nearest spare serves. Its region gate
# hangs early in the tree, where the load enable itself, which ends a path from the frame slot counter, leaves
# about nothing of the 20 ps reserve; the gate takes instead an early superset from two registers, the core's
# local reset or a request in service (state[1], in APPLY and SERVE), by a spare NAND2 of their inverted outputs.
gate NOR2x1 predoff_config_data {u_cdc.cfg_freeze$_DFFE_PP_} {A _056373_/Y B {u_cdc.copy_data[24]$_DFFE_PP_/QN}}
if {[$block findInst spare_k00_region_gate] eq "NULL"} {
    flop clk predoff_config_n {u_cdc.cfg_freeze$_DFFE_PP_} =predoff_config_data {_079392_/Y} spare_g05_flop_0
} else {
    gate NAND2x1 predoff_config_region {u_cdc.local_rst$_DFF_P_} \
        {A {u_cdc.local_rst$_DFF_P_/QN} B {u_cdc.state[1]$_DFFE_PP_/QN}}
    flop clk predoff_config_n {u_cdc.cfg_freeze$_DFFE_PP_} =predoff_config_data {_079392_/Y} "" \
        =predoff_config_region
}

# the CDR pin registers take zero while the core holds PRED_OFF; on the compact base the router finds no access
# point on spare_cdr_out01_AND2x2_4's input A under the base's wiring, so no line takes it
if {[$block findInst spare_k00_region_gate] ne "NULL"} {
    skip_spare spare_cdr_out01_AND2x2_4
}
for {set bit 0} {$bit < 12} {incr bit} {
    set register "u_summer.cdr_pred_phase\[$bit\]\$_DFF_P_"
    gate AND2x2 predoff_phase_$bit $register [list A $register/D B =predoff_config_n]
    connect $register/D =predoff_phase_$bit
}
