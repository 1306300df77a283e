#!/usr/bin/env python3
import argparse
import collections
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SHARE_COLUMNS = ["instance", "cell", "internal_w", "clock_internal_w", "clock_density"]
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
# Scan and clock pins are left out of the cone search, because the chains and the scan enable cross every unit.
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK", "clk", "wclk", "rclk"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")
VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

LOOP_PRODUCTS = {"a_sum", "a_carry", "g_sum", "g_carry", "error_a", "error_g"}
WRITE_BACK = {"coef_write_data", "coef_write_mask", "state_write_data"}
FROZEN_REGISTERS = {"a_sum", "a_carry", "g_sum", "g_carry", "coef_write_data", "coef_write_mask"}
ENGINE_PART = re.compile(r"^g_engine\[(\d)\]\.u_engine\.([A-Za-z_]+)((?:\[\d+\])*)")
PAIR = re.compile(r"^u_interp\.g_pair\[(\d)\]\.")


def read_table(path, columns):
    rows = []
    with open(path) as source:
        head = source.readline().rstrip("\n").split("\t")
        if head != columns:
            raise ValueError(f"{path}:1: columns {head}, expected {columns}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(columns)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed number in {line.strip()[:80]}") from None
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise ValueError(f"{path}: no instances")
    return rows


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
    instances = {}
    for number, item in enumerate(body.split(";")):
        item = item.strip()
        if not item or item.split(None, 1)[0] in ("input", "output", "wire", "inout"):
            continue
        match = statement.match(item)
        if not match:
            raise ValueError(f"{path}: unparsed statement {number}: {item[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for port, nets in pin.findall(connections):
            pins[port] = [net.strip().lstrip("\\") for net in nets.strip("{}").split(",") if net.strip()]
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_clock_activity(path):
    # sign-off's per-pin activity, transitions per second at each CLK pin
    entry = re.compile(r'^set "::so::activity\((.+)\.CLK\)" \{(\S+) (\S+)\}$')
    density = {}
    with open(path) as source:
        for line in source:
            match = entry.match(line.strip())
            if match:
                density[match.group(1).replace("\\", "")] = float(match.group(2))
    if not density:
        raise ValueError(f"{path}: no CLK pin activity")
    return density


def vt(cell):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
    if not match:
        raise ValueError(f"cell {cell} has no threshold suffix")
    return VT[match.group(1)]


def engine_part(name):
    match = ENGINE_PART.match(name)
    if not match:
        return None
    engine, signal, index = match.groups()
    if signal in LOOP_PRODUCTS:
        part = "loop products"
    elif signal == "a" and index[:3] in ("[2]", "[3]", "[4]"):
        part = "a pipeline"
    elif signal in WRITE_BACK or signal.startswith("result"):
        part = "write-back"
    elif signal in ("u_coef", "u_state"):
        part = "regfiles"
    else:
        part = "rest"
    return int(engine), part, signal


def named_unit(name, cell):
    if MACRO.match(cell) or REGISTER.match(cell) or not name.startswith("_"):
        engine = engine_part(name)
        if engine:
            return f"engine {engine[0]}: {engine[1]}"
        pair = PAIR.match(name)
        if pair:
            return f"interpolator pair {pair.group(1)}"
        for prefix, unit in (("u_gcf.", "front end"), ("u_summer.", "summer"), ("u_interp.", "interpolator shared"),
                             ("u_regs.", "register block"), ("u_cdc.", "crossing"), ("u_core_reset", "resets"),
                             ("u_fabric_reset", "resets"), ("clkbuf_", "clock tree"), ("sram_clock_", "clock tree"),
                             ("hold", "hold buffers"), ("input", "port buffers"), ("output", "port buffers"),
                             ("scan_en_", "scan enable tree")):
            if name.startswith(prefix):
                return unit
    return None


def attribute(instances):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for port, nets in pins.items():
            if port in SKIPPED_PINS:
                continue
            for net in nets:
                if port in OUTPUT_PINS:
                    drivers[net] = name
                else:
                    loads[net].append(name)
    clock_loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for net in pins.get("CLK", ()):
            clock_loads[net].append(name)
    unit = {}
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            continue
        unit[name] = named_unit(name, cell)

    # Only the cells that have no name of their own are attributed, but the search runs through the named buffers
    # (hold, repair, port), so that a hold buffer in front of a register does not cut its cone.
    def passes(name):
        cell = instances[name][0]
        return not (REGISTER.match(cell) or MACRO.match(cell) or CLOCK_GATE.match(cell) or name.startswith("clkbuf_")
                    or name.startswith("sram_clock_"))

    found = {}
    for direction in ("fan-in", "fan-out"):
        frontier = [(name, unit[name]) for name in unit if unit[name] and not passes(name)]
        seen = set(name for name, _ in frontier)
        while frontier:
            following = []
            for name, label in frontier:
                cell, pins = instances[name]
                for port, nets in pins.items():
                    if port in SKIPPED_PINS:
                        continue
                    output = port in OUTPUT_PINS
                    if direction == "fan-in" and not output:
                        neighbours = [drivers[net] for net in nets if net in drivers]
                    elif direction == "fan-out" and output:
                        neighbours = [load for net in nets for load in loads.get(net, ())]
                    else:
                        continue
                    for neighbour in neighbours:
                        if neighbour in seen or not passes(neighbour):
                            continue
                        seen.add(neighbour)
                        if unit.get(neighbour) is None and neighbour not in found:
                            found[neighbour] = label
                        following.append((neighbour, label))
            frontier = following

    # clock gates take the unit that most of their gated flip-flops belong to
    for name, (cell, pins) in instances.items():
        if not CLOCK_GATE.match(cell) or unit.get(name) or "GCLK" not in pins:
            continue
        clocked = collections.Counter(unit.get(load) for net in pins["GCLK"] for load, (load_cell, load_pins)
                                      in ((load, instances[load]) for load in clock_loads.get(net, ()))
                                      if unit.get(load))
        if clocked:
            found[name] = clocked.most_common(1)[0][0]
    return {name: label or found.get(name) for name, label in unit.items()}, set(found), drivers, loads


def exclusive_cone(instances, drivers, loads, seeds):
    # cells whose every data input comes from the seed registers or from cells already in the cone
    cone = set()
    members = set(seeds)
    candidates = collections.deque(load for seed in seeds for port, nets in instances[seed][1].items()
                                   if port in OUTPUT_PINS for net in nets for load in loads.get(net, ()))
    while candidates:
        name = candidates.popleft()
        cell, pins = instances[name]
        if name in members or REGISTER.match(cell) or MACRO.match(cell) or CLOCK_GATE.match(cell):
            continue
        inputs = [net for port, nets in pins.items() if port not in OUTPUT_PINS and port not in SKIPPED_PINS
                  for net in nets]
        sources = [drivers.get(net) for net in inputs]
        if sources and all(source in members for source in sources if source is not None) \
                and any(source is not None for source in sources):
            members.add(name)
            cone.add(name)
            candidates.extend(load for port, nets in pins.items() if port in OUTPUT_PINS
                              for net in nets for load in loads.get(net, ()))
    return cone


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(title, head, rows):
    print(title)
    print("\t".join(head))
    for row in rows:
        print("\t".join(str(field) for field in row))
    print()


def main():
    parser = argparse.ArgumentParser(description="power of a layout by group and by unit, from per-instance reports")
    parser.add_argument("loads", nargs="+", help="NAME=INSTANCES.tsv")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    parser.add_argument("--clock-share", action="append", default=[],
                        help="NAME=CLOCK.tsv, the clock share of a load's flip-flops")
    parser.add_argument("--clock-energy", help="load whose clock share gives each flip-flop's energy per clock "
                                               "transition, for a load without a share of its own")
    parser.add_argument("--clock-activity", action="append", default=[],
                        help="NAME=ACTIVITY.tcl, the CLK pin activity of a load without a share of its own")
    parser.add_argument("--frozen", help="load for the frozen-only share")
    parser.add_argument("--write-clock-share", default="",
                        help="NAME=SAIF: split each coefficient regfile's power by the wclk and rclk activity of "
                             "that load")
    parser.add_argument("--top-nets", type=int, default=10)
    arguments = parser.parse_args()

    try:
        loads = {}
        for item in arguments.loads:
            name, _, path = item.partition("=")
            if not path:
                raise ValueError(f"{item}: expected NAME=PATH")
            loads[name] = read_table(path, COLUMNS)
        shares = {}
        for item in arguments.clock_share:
            name, _, path = item.partition("=")
            shares[name] = {row[0]: row for row in read_table(path, SHARE_COLUMNS)}
        activities = {}
        for item in arguments.clock_activity:
            name, _, path = item.partition("=")
            activities[name] = read_clock_activity(path)
        instances = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        sys.exit(f"power_breakdown: {error}")

    for name, rows in loads.items():
        missing = [row[0] for row in rows if row[0] not in instances]
        if missing:
            sys.exit(f"power_breakdown: {name}: {len(missing)} instances not in the netlist, first {missing[0]}")
    units, attributed, drivers, loads_of = attribute(instances)

    # clock-pin power of each flip-flop
    clock_pins = {}
    for name in loads:
        if name in shares:
            clock_pins[name] = {instance: row[3] for instance, row in shares[name].items() if REGISTER.match(row[1])}
        elif arguments.clock_energy and name in activities:
            reference = shares.get(arguments.clock_energy)
            if reference is None:
                sys.exit(f"power_breakdown: no clock share for {arguments.clock_energy}")
            energy = {}
            for instance, row in reference.items():
                if REGISTER.match(row[1]):
                    if row[4] <= 0.0:
                        continue
                    energy[instance] = row[3] / row[4]
            pins = {}
            for instance, joules in energy.items():
                if instance not in activities[name]:
                    sys.exit(f"power_breakdown: {name}: no CLK activity for {instance}")
                pins[instance] = joules * activities[name][instance]
            clock_pins[name] = pins
        else:
            sys.exit(f"power_breakdown: {name}: no clock share (give --clock-share, or --clock-energy with "
                     f"--clock-activity)")

    groups = {}
    unit_power = {}
    for name, rows in loads.items():
        group = collections.defaultdict(float)
        count = collections.Counter()
        unit = collections.defaultdict(float)
        for instance, cell, internal, switching, leakage, total in rows:
            if PHYSICAL.match(cell):
                if total:
                    group["physical cells"] += total
                continue
            dynamic = internal + switching
            if MACRO.match(cell):
                group["macros"] += total
                count["macros"] += 1
            else:
                group[f"leakage {vt(cell)}"] += leakage
                count[f"leakage {vt(cell)}"] += 1
                if instance.startswith("clkbuf_") or instance.startswith("sram_clock_"):
                    group["clock: tree buffers"] += dynamic
                    count["clock: tree buffers"] += 1
                elif CLOCK_GATE.match(cell) or instance.startswith("clockgate"):
                    group["clock: clock gates"] += dynamic
                    count["clock: clock gates"] += 1
                elif REGISTER.match(cell):
                    clock = clock_pins[name].get(instance, 0.0)
                    group["clock: flip-flop clock pins"] += clock
                    group["sequential"] += dynamic - clock
                    count["sequential"] += 1
                    size = re.match(r"^([A-Z]+x\d+)", cell).group(1)
                    group[f"flip-flops {size}"] += total
                    count[f"flip-flops {size}"] += 1
                elif instance.startswith("hold"):
                    group["hold buffers"] += dynamic
                    count["hold buffers"] += 1
                else:
                    group["combinational"] += dynamic
                    count["combinational"] += 1
                if cell.endswith("_SL"):
                    group["SLVT cells"] += total
                    count["SLVT cells"] += 1
            unit[units.get(instance) or "unattributed"] += total
            if instance in attributed:
                unit["of which unnamed cells, attributed"] += total
        group["total"] = sum(row[5] for row in rows)
        groups[name] = (group, count)
        unit_power[name] = unit

    names = list(loads)
    order = ["clock: tree buffers", "clock: clock gates", "clock: flip-flop clock pins", "sequential",
             "combinational", "hold buffers", "leakage LVT", "leakage RVT", "leakage SLVT", "macros",
             "physical cells", "total"]
    table("by group, mW (clock, sequential, combinational and hold are internal plus switching)",
          ["group", *names],
          [[key, *(milliwatts(groups[name][0][key]) for name in names)] for key in order])
    extra = ["flip-flops SDFHx1", "flip-flops SDFHx2", "flip-flops SDFHx3", "flip-flops SDFHx4",
             "flip-flops DFFASRHQNx1", "SLVT cells", "hold buffers"]
    table("cell classes, mW total with count", ["class", "count", *names],
          [[key, groups[names[0]][1][key], *(milliwatts(groups[name][0][key]) for name in names)] for key in extra])

    labels = sorted({label for name in names for label in unit_power[name]},
                    key=lambda label: (label.startswith("of which"), label == "unattributed", label))
    table("by unit, mW total", ["unit", *names],
          [[label, *(milliwatts(unit_power[name][label]) for name in names)] for label in labels])

    # highest switching power
    for name in names:
        rows = sorted(loads[name], key=lambda row: -row[3])[:arguments.top_nets]
        listed = []
        for instance, cell, internal, switching, leakage, total in rows:
            nets = [net for port, nets in instances[instance][1].items() if port in OUTPUT_PINS for net in nets]
            kind = "clock" if instance.startswith(("clkbuf_", "sram_clock_")) or CLOCK_GATE.match(cell) else "data"
            listed.append([instance, cell, " ".join(nets), kind, milliwatts(switching)])
        table(f"highest switching power ({name}), mW", ["driver", "cell", "net", "kind", "switching"], listed)

    if arguments.frozen:
        frozen_share(arguments, loads, instances, drivers, loads_of)


def frozen_share(arguments, loads, instances, drivers, loads_of):
    if arguments.frozen not in loads:
        sys.exit(f"power_breakdown: frozen load {arguments.frozen} not given")
    power = {row[0]: row for row in loads[arguments.frozen]}
    write_share = {}
    if arguments.write_clock_share:
        write_share = regfile_write_share(arguments.write_clock_share, instances)
    rows = []
    totals = collections.defaultdict(float)
    for engine in range(3):
        registers = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            if not REGISTER.match(cell):
                continue
            part = engine_part(name)
            if not part or part[0] != engine:
                continue
            signal = part[2]
            if signal == "a" and part[1] == "a pipeline":
                registers["a[2..4]"].append(name)
            elif signal in FROZEN_REGISTERS:
                key = "coef_write_data/mask" if signal.startswith("coef") else "a_sum/a_carry/g_sum/g_carry"
                registers[key].append(name)
        seeds = [name for names in registers.values() for name in names]
        cone = exclusive_cone(instances, drivers, loads_of, seeds)
        for key in ("a[2..4]", "a_sum/a_carry/g_sum/g_carry", "coef_write_data/mask"):
            value = sum(power[name][2] + power[name][3] for name in registers[key])
            rows.append([engine, key, len(registers[key]), milliwatts(value)])
            totals[key] += value
        value = sum(power[name][2] + power[name][3] for name in cone)
        rows.append([engine, "cells driven by these alone", len(cone), milliwatts(value)])
        totals["cells driven by these alone"] += value
        regfile = f"g_engine[{engine}].u_engine.u_coef.u_rf"
        if regfile in write_share:
            value = power[regfile][2] * write_share[regfile]
            rows.append([engine, "coefficient regfile write clock", 1, milliwatts(value)])
            totals["coefficient regfile write clock"] += value
        engine_total = sum(float(row[3]) for row in rows if row[0] == engine) / 1e3
        rows.append([engine, "engine total", "", milliwatts(engine_total)])
    for key, value in totals.items():
        rows.append(["all", key, "", milliwatts(value)])
    rows.append(["all", "total", "", milliwatts(sum(totals.values()))])
    table(f"frozen-only share ({arguments.frozen}), internal plus switching, mW",
          ["engine", "part", "instances", "power"], rows)


def regfile_write_share(item, instances):
    # Both regfile clocks carry the same energy per edge in the Liberty model, so the toggle counts split the power.
    name, _, path = item.partition("=")
    wanted = {instance for instance, (cell, pins) in instances.items()
              if cell.startswith("fakeregfile") and ".u_coef." in instance}
    toggles = collections.defaultdict(dict)
    entry = re.compile(r"^\((wclk|rclk) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)")
    current = None
    with open(path) as source:
        for line in source:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                current = line.split(None, 1)[1].replace("\\", "")
            elif current in wanted:
                match = entry.match(line)
                if match:
                    toggles[current][match.group(1)] = int(match.group(2))
    share = {}
    for instance in wanted:
        counts = toggles.get(instance, {})
        if set(counts) != {"wclk", "rclk"}:
            sys.exit(f"power_breakdown: {name}: no activity for the clocks of {instance}")
        both = counts["wclk"] + counts["rclk"]
        share[instance] = counts["wclk"] / both if both else 0.0
    return share


if __name__ == "__main__":
    main()
