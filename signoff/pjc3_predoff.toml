# The first metal-only change on the spare-cell base: CTRL.PRED_OFF, mapped onto the base's spare cells with
# every cell in its place and every other wire held.
include = "signoff/pjc3_predoff.limits.toml"
name = "pjc3_predoff"
design = "$source/design.json"

[vars]
layout = "build/pjc3_predoff"
source = "build/pjc3_predoff/src"
base = "build/pjc3_spare"

[files]
# the synthesized netlist with the spare flip-flops that the layout adds, which equivalence matches by name
synth = "$layout/synth_spares.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pjc_func.sdc"]
vars = { PJC_LEVEL = "pjc3_predoff" }

[[mode]]
name = "shift"
sdc = ["constraints/pjc_shift.sdc"]
vars = { PJC_LEVEL = "pjc3_predoff" }

[[mode]]
name = "capture"
sdc = ["constraints/pjc_capture.sdc"]
vars = { PJC_LEVEL = "pjc3_predoff" }

[[macro]]
name = "fakeram7_64x28"
model = ["$source/tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["$source/tb/models/fakeregfile_32x46.sv"]

[[timing.port]]
name = ["rst_n"]
modes = ["capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[power]
workload = "test=workload"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "a metal-only change on the base's wafers: every cell, fill included, stays in its place, and the ports, pins, pin order, outline and the M8 and M9 masks are the base's, so that a chip swaps the macro without touching its floorplan or top-level routing"

# metal only: no cell added, removed, moved or resized, and no net rerouted but the change's own 64, which the
# metal stage lists in build/pjc3_predoff/metal_nets.txt (the nets that it made, those whose pins it changed and
# the spare clusters' tie nets that gave up a pin)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 64

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite transfer type bit 0 only tells BUSY from IDLE and SEQ from NONSEQ, and both pairs get the same response"

[[allow]]
what = "unread_input"
names = ["hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "with 24 tones no register field takes write data bits 31:28: TONE_EN has bits 23:0, bank rows 27:0 and CTRL 15:0"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_cdc.acknowledge", "u_cdc.reset_flag"]
reason = "four-phase handshake levels and the core-reset flag, each into a two-flip-flop pjc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_data", "u_regs.request_write", "u_regs.request_bank", "u_regs.request_config"]
reason = "held by the fabric while the request is high; the core copies them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_data", "u_cdc.response_error"]
reason = "held by the core while the acknowledge is high; the fabric takes them only after its synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage", "u_core_reset_stage.first_stage"]
modes = ["func"]
reason = "asynchronous assertion into the reset synchronizer, whose output passes a second two-flip-flop pjc_sync, so that assertion and release are both synchronized"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset_sync.first_stage", "u_fabric_reset_sync.second_stage", "u_fabric_reset_stage.first_stage"]
modes = ["func"]
reason = "asynchronous assertion into the reset synchronizer, whose output passes a second two-flip-flop pjc_sync, so that assertion and release are both synchronized"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["capture", "shift"]
reason = "in test modes scan_mode bypasses both synchronizers and the tester drives the reset ports as timed inputs of the local reset registers"
