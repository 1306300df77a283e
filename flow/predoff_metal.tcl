# PRED_OFF on a base's spares, pjc3_spare's or pjc3_compact's, whose synthesized netlists are the same. Each line
# takes the nearest free spare of its kind. Signals are named by a pin that sits on them in both bases' routed
# netlists, which hold whatever buffers the layouts put on a net: the driver's output where both layouts keep the
# synthesized gate, else a reader's input, as for u_regs.local_rst (read by an OR2) and hwdata[2] (its input
# buffer). scripts/match_nets.py found each pin from the net's truth table over its registers and ports.
# Flip-flops give only an inverted output, so a flip-flop's net =NAME carries the inverse of its register.

# On the compact base the router finds no access point under the base's wiring on spare_cdr_out01_AND2x2_4's
# input A and on spare_g18_NOR2x1's output, so no line takes them; spare_g42_AND2x2 is left too, since taking it
# leaves its tie-low net a 0.3 um M2 stub that minimum area keeps. Four lines there name their spare: the
# nearest hclk flip-flop (in region r01) left a stub of r01's old enable at a corner-spacing distance from VSS on
# M4, and the nearest config flip-flop (in k02) an M2 stub of k02's; spare_r00_flop_1 and spare_g30_flop_0 open
# r00 and k06 instead, as release 1.8's layout did. CTRL's write bit on the nearest AND2 tapped hwdata[2]'s kept
# wire at the top of its M3 run, and the new M4 piece's end broke end-of-line spacing to a held net; from
# spare_r00_AND2x2_2, below it, the tap lies elsewhere. cdr_pred_phase[0] takes spare_cdr_out00_AND2x2_14.
set ctrl_spare ""
set write_spare ""
set config_spare ""
array set phase_spare {}
if {[$block findInst spare_k00_region_gate] ne "NULL"} {
    skip_spare spare_cdr_out01_AND2x2_4
    skip_spare spare_g18_NOR2x1
    skip_spare spare_g42_AND2x2
    set ctrl_spare spare_r00_flop_1
    set write_spare spare_r00_AND2x2_2
    set config_spare spare_g30_flop_0
    set phase_spare(0) spare_cdr_out00_AND2x2_14
}

# CTRL bit 2 on hclk, loaded with ctrl_freeze: enable local_rst | (channel_done & request_config &
# !response_error), data !local_rst & request_data[24]
gate NOR2x1 predoff_ctrl_data {u_regs.ctrl_freeze$_DFFE_PP_} {A _074725_/Y B {u_regs.request_data[24]$_DFFE_PP_/QN}}
flop hclk predoff_ctrl_n {u_regs.ctrl_freeze$_DFFE_PP_} =predoff_ctrl_data _082852_/Y $ctrl_spare

# request_data[24]: ctrl_pred_off on a resend, hwdata[2] for a CTRL write, hwdata[24] otherwise; the base's AND
# gate keeps the last term (!resend & !phase_config & hwdata[24])
gate NOR2x1 predoff_write_select {u_regs.request_data[24]$_DFFE_PP_} {A _084059_/Y B {u_regs.phase_config$_DFFE_PP_/QN}}
gate AND2x2 predoff_write_bit {u_regs.request_data[24]$_DFFE_PP_} {A =predoff_write_select B input181/Y} $write_spare
gate NOR2x1 predoff_resend_bit {u_regs.request_data[24]$_DFFE_PP_} {A _084060_/Y B =predoff_ctrl_n}
gate OR2x2 predoff_request_bits {u_regs.request_data[24]$_DFFE_PP_} {A =predoff_write_bit B =predoff_resend_bit}
gate OR2x2 predoff_request_data {u_regs.request_data[24]$_DFFE_PP_} {A _091310_/Y B =predoff_request_bits}
connect {u_regs.request_data[24]$_DFFE_PP_/D} =predoff_request_data

# CTRL read-back: bit 2 in a local read of address 0, masked by reset as the base's bits 0 and 1 are
gate AND2x2 predoff_read_select {u_regs.hrdata[2]$_DFF_P_} {A _074783_/Y B _074801_/Y}
gate NAND2x1 predoff_read_ready_n {u_regs.hrdata[2]$_DFF_P_} {A =predoff_read_select B _074637_/Y}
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
gate NOR2x1 predoff_config_data {u_cdc.cfg_freeze$_DFFE_PP_} {A _056709_/Y B {u_cdc.copy_data[24]$_DFFE_PP_/QN}}
if {[$block findInst spare_k00_region_gate] eq "NULL"} {
    flop clk predoff_config_n {u_cdc.cfg_freeze$_DFFE_PP_} =predoff_config_data {_074778_/Y} spare_g05_flop_0
} else {
    gate NAND2x1 predoff_config_region {u_cdc.local_rst$_DFF_P_} \
        {A {u_cdc.local_rst$_DFF_P_/QN} B {u_cdc.state[1]$_DFFE_PP_/QN}}
    flop clk predoff_config_n {u_cdc.cfg_freeze$_DFFE_PP_} =predoff_config_data {_074778_/Y} $config_spare \
        =predoff_config_region
}

# the CDR pin registers take zero while the core holds PRED_OFF
for {set bit 0} {$bit < 12} {incr bit} {
    set register "u_summer.cdr_pred_phase\[$bit\]\$_DFF_P_"
    gate AND2x2 predoff_phase_$bit $register [list A $register/D B =predoff_config_n] \
        [expr {[info exists phase_spare($bit)] ? $phase_spare($bit) : ""}]
    connect $register/D =predoff_phase_$bit
}
