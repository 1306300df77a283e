"""Reference netlist for the equivalence of a layout with spare flip-flops: the synthesized netlist with the spare
flip-flops and their clock gates added as the layout adds them.

The layout's spare flip-flops are registers that the synthesized netlist lacks, and the equivalence check leaves
an unmatched register undecided. Each spare flip-flop that the layout's netlist still holds on its cluster's tie
cell goes into the reference under its own name, with its clock gate on its clock port, the gate's enable on the
reset of that clock's domain and its test enable on scan_en, as the layout wires them, or, where the layout hangs
the spare clock gates under region gates (--regions), each region's reset register, enable inverter and gate with
the region's spare clock gates on them; a region that a change opened has its gate on the tie-high, or on the
functional enable that --opened names. A spare that a change has taken is left out: the change's own registers stand for it in the synthesized netlist. Spare gates drive nothing
and are left out. Written by scripts/spare_reference.py.
"""

import argparse
import re
import sys
from pathlib import Path

RESETS = {"clk": r"\u_core_reset_select.u_reset_select", "hclk": r"\u_fabric_reset_select.u_reset_select"}


def instances(text):
    """Cell instances of a flat netlist: (master, name, {pin: net})."""
    found = []
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body))
        found.append((master, name.strip(), pins))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--layout", required=True, help="the layout's netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--regions", help="the layout's table of spare regions, for a level whose spare clock gates "
                                          "hang under region gates")
    parser.add_argument("--opened", action="append", default=[], metavar="REGION=INSTANCE/PIN",
                        help="a region whose gate a change moved onto a functional enable, and the pin of the "
                             "synthesized netlist that sits on that enable")
    arguments = parser.parse_args()

    synth = Path(arguments.synth).read_text()
    if synth.count("endmodule") != 1:
        raise SystemExit(f"spare_reference: {arguments.synth} is not a flat netlist of one module")
    resets = {}
    for master, name, pins in instances(synth):
        for clock, reset in RESETS.items():
            if name == reset:
                resets[clock] = pins.get("Y")
    if set(resets) != set(RESETS) or not all(resets.values()):
        raise SystemExit(f"spare_reference: the reset selections are missing from {arguments.synth}")

    # An opened region's enable is a pin of the synthesized netlist, or a two-input cell of the layout's spares on
    # two such pins (CELL:PIN,PIN), which the reference then holds too. A register may be named without the suffix
    # that synthesis gives its cell name.
    synth_cells = instances(synth)

    def synth_net(item, pin):
        instance, _, pin_name = pin.rpartition("/")
        nets = [pins.get(pin_name) for master, name, pins in synth_cells
                if name.lstrip("\\") == instance or name.lstrip("\\").startswith(instance + "$")]
        if len(nets) != 1 or not nets[0]:
            raise SystemExit(f"spare_reference: --opened {item}: no single pin {pin} in {arguments.synth}")
        return nets[0]

    opened = {}
    opened_cells = []
    for item in arguments.opened:
        region, _, enable_pin = item.partition("=")
        if not region:
            raise SystemExit(f"spare_reference: --opened {item}: no region")
        if ":" in enable_pin:
            cell, _, inputs = enable_pin.partition(":")
            inputs = inputs.split(",")
            if len(inputs) != 2:
                raise SystemExit(f"spare_reference: --opened {item}: a cell takes two pins")
            a, b = (synth_net(item, pin) for pin in inputs)
            opened[region] = f"spare_{region}_reference_opened"
            opened_cells += [f"  wire {opened[region]};",
                             f"  {cell}_ASAP7_75t_L spare_{region}_reference_open (.A({a} ), .B({b} ), "
                             f".Y({opened[region]}));"]
        else:
            opened[region] = synth_net(item, enable_pin)

    layout = instances(Path(arguments.layout).read_text())
    flops = {name: pins for master, name, pins in layout
             if master.startswith("SDF") and name.startswith("spare_") and "_region_" not in name}
    gates = {name: (master, pins) for master, name, pins in layout if master.startswith("ICG") and name.startswith("spare_")}
    if not flops:
        raise SystemExit(f"spare_reference: {arguments.layout} has no spare flip-flop")

    lines = ["  // spare flip-flops and their clock gates, as the layout adds them (scripts/spare_reference.py)",
             "  wire spare_reference_low;",
             "  TIELOx1_ASAP7_75t_L spare_reference_tie (.L(spare_reference_low));"] + opened_cells

    # region gates: a register of the domain's reset, its inverse as the enable of the region gate and of the
    # region's spare clock gates, and the region gate's output as their clock
    region_of = {}
    if arguments.regions:
        layout_names = {name for master, name, pins in layout}
        layout_pins = {name: pins for master, name, pins in layout}
        for line in Path(arguments.regions).read_text().splitlines():
            if not line or line.startswith("#") or line.startswith("region\t"):
                continue
            fields = line.split("\t")
            if len(fields) != 3 or fields[1] not in RESETS:
                raise SystemExit(f"spare_reference: {arguments.regions}: unparsed line: {line}")
            region, clock, members = fields
            for cell in ("region_copy", "region_invert", "region_gate"):
                if f"spare_{region}_{cell}" not in layout_names:
                    raise SystemExit(f"spare_reference: spare_{region}_{cell} is not in {arguments.layout}")
            copy, enable, region_clock = (f"spare_{region}_reference_{net}" for net in ("copy", "enable", "clock"))
            # A change that takes a spare in the region opens its gate, by its tie-high or on the functional
            # enable of the gate that it used, which --opened names by a pin of the synthesized netlist. A region
            # gate whose enable left the region's enable net without either stops the reference.
            gate_enable = layout_pins[f"spare_{region}_region_gate"].get("ENA")
            tied = gate_enable is not None and gate_enable == layout_pins[f"spare_{region}_region_open"].get("H")
            untaken = [member for member in members.split(",") if layout_pins.get(
                member.replace("_gate_", "_flop_"), {}).get("D", "").startswith("spare_")]
            members_enables = {layout_pins[member].get("ENA") for member in untaken
                               if layout_pins[member].get("ENA") == gate_enable}
            if region in opened:
                region_enable = opened.pop(region)
                if tied or members_enables:
                    where = "its tie-high" if tied else "the enable of its spare gates"
                    raise SystemExit(f"spare_reference: region {region} is named as opened on a functional enable, "
                                     f"but its gate is on {where}")
            elif tied:
                region_enable = "1'b1"
            elif members_enables or gate_enable == f"spare_{region}_region_enable":
                region_enable = enable
            else:
                raise SystemExit(f"spare_reference: region {region}'s gate is on {gate_enable}, which is neither its "
                                 "spare gates' enable nor its tie-high, and no --opened names it")
            lines += [f"  wire {copy}, {enable}, {region_clock};",
                      f"  SDFHx1_ASAP7_75t_L spare_{region}_region_copy (.CLK({clock}), .D({resets[clock]} ), "
                      f".SE(scan_en), .SI(spare_reference_low), .QN({copy}));",
                      f"  INVx2_ASAP7_75t_L spare_{region}_region_invert (.A({copy}), .Y({enable}));",
                      f"  ICGx1_ASAP7_75t_L spare_{region}_region_gate (.CLK({clock}), "
                      f".ENA({region_enable}), .SE(scan_en), .GCLK({region_clock}));"]
            for member in members.split(","):
                region_of[member] = (region_clock, enable)
        if not region_of:
            raise SystemExit(f"spare_reference: {arguments.regions} lists no region")
        if opened:
            raise SystemExit(f"spare_reference: --opened names regions that are not in {arguments.regions}: "
                             f"{', '.join(sorted(opened))}")
    kept = 0
    for name in sorted(flops):
        pins = flops[name]
        if not pins.get("D", "").startswith("spare_"):
            continue
        gate = name.replace("_flop_", "_gate_")
        if gate not in gates:
            raise SystemExit(f"spare_reference: {name} has no clock gate {gate}")
        clock = "hclk" if name.startswith("spare_r") else "clk"
        enable = f"{resets[clock]} "
        if arguments.regions:
            if gate not in region_of:
                raise SystemExit(f"spare_reference: {gate} is in no region of {arguments.regions}")
            clock, enable = region_of[gate]
        net = gate.replace("_gate_", "_reference_clock_")
        lines += [f"  wire {net};",
                  f"  ICGx1_ASAP7_75t_L {gate} (.CLK({clock}), .ENA({enable}), .SE(scan_en), .GCLK({net}));",
                  f"  SDFHx1_ASAP7_75t_L {name} (.CLK({net}), .D(spare_reference_low), .SE(scan_en), "
                  f".SI(spare_reference_low), .QN());"]
        kept += 1
    text = synth.replace("endmodule", "\n".join(lines) + "\nendmodule")
    Path(arguments.out).write_text(text)
    print(f"spare_reference: {kept} spare flip-flops of {len(flops)} added to {arguments.out} "
          f"({len(flops) - kept} taken by a change)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
