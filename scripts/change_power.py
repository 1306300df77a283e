"""Power of a metal-only change against its base in one load, item by item, from the instance power tables of the
two layouts' power checks.

Every instance falls in one item: the spares that the change took (their pins moved off the spare nets; their
switching is that of the change's new nets), the cells of each region that the change opened (region cells, the
clock buffers under the region gate, and the region's other spare gates and flip-flops), the drivers of the
existing nets that the change touched (their switching carries the new pieces of wire and the new pins), and the
rest of the layout. Each item is the change's figure less the base's; the items add up to the whole difference.
With the change's region table (scripts/region_power.tcl) the cost of tying each opened region open is printed
beside. Written for the metal revision's power record.
"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_power import read_table  # noqa: E402


def fail(message):
    raise SystemExit(f"change_power: {message}")


def connections(def_file):
    """{instance: {pin: net}} and {net: driver instance} of a DEF's NETS section."""
    text = Path(def_file).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{def_file} has no NETS section")
    pins = {}
    for entry in re.split(r"(?m)^(?=    - )", section.group(1)):
        if not entry.strip():
            continue
        head = entry.split("+ ROUTED")[0]
        net = head.split()[1].replace("\\", "")
        for inst, pin in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", head):
            if inst != "PIN":
                pins.setdefault(inst.replace("\\", ""), {})[pin] = net
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="instance power table of the base in the load")
    parser.add_argument("--change", required=True, help="instance power table of the change in the load")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--change-def", required=True)
    parser.add_argument("--nets", required=True, help="the change's nets, as the metal stage lists them")
    parser.add_argument("--regions", required=True, help="the base's table of spare regions")
    parser.add_argument("--region-power", help="the change's region power table in the load")
    parser.add_argument("--load", default="")
    arguments = parser.parse_args()

    base, change = read_table(arguments.base), read_table(arguments.change)
    if set(base) != set(change):
        fail(f"the tables differ in instances ({len(set(base) ^ set(change))}), so the change added or removed cells")
    base_pins, change_pins = connections(arguments.base_def), connections(arguments.change_def)
    nets = set(Path(arguments.nets).read_text().split())
    if not nets:
        fail(f"{arguments.nets} lists no net")

    # the regions whose gate left the region's enable net, and their cells
    members = {}
    for line in Path(arguments.regions).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or fields[0] == "region":
            continue
        if len(fields) != 3:
            fail(f"{arguments.regions}: unparsed line: {line}")
        members[fields[0]] = fields[2].split(",")
    opened = sorted(region for region in members
                    if base_pins.get(f"spare_{region}_region_gate", {}).get("ENA")
                    != change_pins.get(f"spare_{region}_region_gate", {}).get("ENA"))
    taken = sorted(name for name in change if name.startswith("spare_") and "_region_" not in name
                   and not re.search(r"_tie_(low|high)$", name) and change_pins.get(name) != base_pins.get(name))
    region_cells = set()
    for region in opened:
        region_cells.update(name for name in change if name.startswith(f"spare_{region}_region_"))
        for gate in members[region]:
            region_cells.update({gate, gate.replace("_gate_", "_flop_")})
        clock = f"spare_{region}_region_clock"
        region_cells.update(name for name, pins in change_pins.items()
                            if any(net.endswith(clock) for pin, net in pins.items() if pin in ("Y",)))
    region_cells -= set(taken)
    touched = set()
    for name, pins in change_pins.items():
        if name.startswith("spare_") or name in region_cells:
            continue
        if any(net in nets for pin, net in pins.items() if pin in ("Y", "QN", "Q", "GCLK", "H", "L")):
            touched.add(name)

    items = [("spares taken (cells and their new nets)", set(taken)),
             (f"opened regions {', '.join(opened) or 'none'} (region cells, tree, other spares)", region_cells),
             ("drivers of touched nets (new pieces and pins)", touched)]
    rest = set(change) - set().union(*(cells for _, cells in items))
    items.append(("rest of the layout", rest))

    print(f"# power of the change against its base{' in ' + arguments.load if arguments.load else ''}, "
          "written by scripts/change_power.py")
    print(f"{'item':62s} {'cells':>6s} {'internal mW':>12s} {'switching mW':>13s} {'leakage mW':>11s} {'total mW':>9s}")
    whole = [0.0, 0.0, 0.0]
    for title, cells in items:
        figures = [sum(change[name][index] - base[name][index] for name in cells) for index in (1, 2, 3)]
        whole = [a + b for a, b in zip(whole, figures)]
        print(f"{title:62s} {len(cells):6d} " + " ".join(f"{1e3 * value:+{width}.4f}" for value, width
                                                         in zip(figures, (12, 13, 11))) + f" {1e3 * sum(figures):+9.4f}")
    print(f"{'the change in all':62s} {'':6s} " + " ".join(f"{1e3 * value:+{width}.4f}" for value, width
                                                          in zip(whole, (12, 13, 11))) + f" {1e3 * sum(whole):+9.4f}")
    print(f"spares taken: {len(taken)} ({', '.join(taken)})")
    if arguments.region_power:
        lines = Path(arguments.region_power).read_text().splitlines()
        header = lines[0].split("\t") if lines else []
        if "reopening_mw" not in header or "closed_gate_tree_spares_mw" not in header:
            fail(f"{arguments.region_power} is no region power table")
        for line in lines[1:]:
            row = dict(zip(header, line.split("\t")))
            if row["region"] in opened:
                print(f"region {row['region']}: gate, tree and spares {row['closed_gate_tree_spares_mw']} mW on its "
                      f"new enable; tied open instead: {row['open_gate_tree_spares_mw']} mW "
                      f"(+{row['reopening_mw']} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
