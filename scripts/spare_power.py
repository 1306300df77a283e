"""Power of the spare cells in one load, from the instance table of the power check's session and the final DEF.

The spares' own power is their instances' rows. A spare clock gate's clock pin also loads a net of the clock
tree, whose switching power the timer books on the net's driver; the spares' part of it is taken in proportion
to the pins that they add to each such net.
"""

import argparse
import re
import sys
from pathlib import Path


def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise SystemExit(f"spare_power: {path} is no instance power table")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) < 6:
            raise SystemExit(f"spare_power: {path}: line {number} has {len(fields)} fields")
        rows[fields[0]] = (fields[1], *(float(value) for value in fields[2:6]))
    return rows


def clock_nets(def_file):
    text = Path(def_file).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"spare_power: {def_file} has no NETS section")
    nets = []
    for entry in re.split(r"(?m)^(?=    - )", section.group(1)):
        if "+ USE CLOCK" not in entry:
            continue
        pins = re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry.split("+ ROUTED")[0])
        pins = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        spares = sum(1 for inst, pin in pins if inst.startswith("spare_") and pin == "CLK")
        if spares:
            nets.append(pins)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instance power table of the load")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--total-mw", type=float, help="the load's standard-cell power, for the share")
    arguments = parser.parse_args()

    rows = read_table(arguments.instances)
    groups = {"spare clock gates": [0.0, 0.0, 0.0, 0], "spare flip-flops": [0.0, 0.0, 0.0, 0],
              "other spares": [0.0, 0.0, 0.0, 0]}
    for name, (cell, internal, switching, leakage, _) in rows.items():
        if not name.startswith("spare_"):
            continue
        if "_region_" in name:
            group = groups.setdefault("region cells (register, inverter, gate, tie)", [0.0, 0.0, 0.0, 0])
        else:
            group = groups["spare clock gates" if cell.startswith("ICG") else
                           "spare flip-flops" if cell.startswith("SDF") else "other spares"]
        group[0] += internal
        group[1] += switching
        group[2] += leakage
        group[3] += 1
    if not sum(group[3] for group in groups.values()):
        raise SystemExit("spare_power: the table has no spare cell")

    branch = 0.0
    nets = clock_nets(arguments.def_file)
    for pins in nets:
        loads = [(inst, pin) for inst, pin in pins if pin in ("A", "CLK")]
        drivers = [inst for inst, pin in pins if pin in ("Y", "GCLK")]
        if len(drivers) != 1 or drivers[0] not in rows:
            raise SystemExit(f"spare_power: a clock net with the pins {pins[:3]} has no single driver in the table")
        spares = sum(1 for inst, pin in loads if inst.startswith("spare_"))
        branch += rows[drivers[0]][2] * spares / len(loads)

    print(f"{'item':44s} {'cells':>6s} {'internal mW':>12s} {'switching mW':>13s} {'leakage mW':>11s} {'total mW':>9s}")
    total = 0.0
    for name, (internal, switching, leakage, count) in groups.items():
        total += internal + switching + leakage
        print(f"{name:44s} {count:6d} {1e3 * internal:12.4f} {1e3 * switching:13.4f} {1e3 * leakage:11.4f} "
              f"{1e3 * (internal + switching + leakage):9.4f}")
    total += branch
    print(f"{'their share of ' + str(len(nets)) + ' clock nets (by pins)':44s} {'':6s} {'':12s} {1e3 * branch:13.4f} "
          f"{'':11s} {1e3 * branch:9.4f}")
    title = "spares and region cells in all" if len(groups) > 3 else "spares in all"
    line = f"{title:44s} {'':6s} {'':12s} {'':13s} {'':11s} {1e3 * total:9.4f}"
    if arguments.total_mw:
        line += f"  ({100.0 * 1e3 * total / arguments.total_mw:.2f}% of {arguments.total_mw:.3f} mW)"
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
