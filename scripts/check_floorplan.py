#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TARGET_UTILIZATION = 63.0
FILL_MASTERS = ("FILLER", "DECAP")
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
SHORTEST_ROW_UM = 14.0
BANKS = 9
MACRO_ORIENTATIONS = {"N", "FN"}
SOUTH_BAND = (0.10, 0.50)
CDR_SPREAD = 0.10
EDGE_DISTANCE_UM = 1.0
PIN_STATUSES = ("PLACED", "FIXED", "COVER")

# ports by name: edge and layer
PORT_RULES = [
    (re.compile(r"adc_"), "west", "M4"),
    (re.compile(r"eq_"), "east", "M4"),
    (re.compile(r"cdr_"), "north", "M5"),
    (re.compile(r"(clk|rst_n|h\w+|scan_\w+)(\[\d+\])?$"), "south", "M5"),
]


class Def:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        self.path = path
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M):
            site = match.group(1)
            x, y, count, step = (int(value) for value in match.groups()[1:])
            self.rows.append((x, y, x + count * step, site))
        self.row_specs = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+)"
                                 r"(?: DO (\d+) BY (\d+)(?: STEP (-?\d+) (-?\d+))?)? ;", text, re.M):
            site, x, y, orient, across, up, step_x, step_y = match.groups()
            self.row_specs.append((int(y), int(x), site, orient, int(across or 1), int(up or 1),
                                   int(step_x or 0), int(step_y or 0)))
        self.row_lines = len(re.findall(r"^ROW ", text, re.M))
        self.components = {}
        for statement in self.section(text, "COMPONENTS"):
            head = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            halo = re.search(r"\+ HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
            self.components[head[1]] = {
                "master": head[2],
                "status": place.group(1) if place else None,
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) for value in halo.groups()) if halo else None,
            }
        self.soft = [tuple(int(value) for value in match.groups()) for match in re.finditer(
            r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
        self.pins = {}
        self.pin_statements = {}
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            self.pin_statements[name] = statement
            place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[name] = {
                "layers": set(re.findall(r"\+ LAYER (\S+)", statement)),
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        if not self.components or not self.pins or not self.nets:
            raise ValueError(f"{path}: no components, pins or nets read")

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            return []
        return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]

    def um(self, value):
        return value / self.dbu


class Library:
    def __init__(self, platform):
        self.sizes = {}
        self.blocks = set()
        self.sites = {}
        self.grid = None
        files = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        if not files:
            raise ValueError(f"no LEF files under {platform}/lef")
        for path in files:
            with open(path) as source:
                text = source.read()
            for match in re.finditer(r"^(MACRO|SITE) (\S+)(.*?)^END \2", text, re.S | re.M):
                kind, name, body = match.groups()
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if not size:
                    continue
                if kind == "SITE":
                    self.sites[name] = (float(size.group(1)), float(size.group(2)))
                    continue
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                if re.search(r"^\s*CLASS BLOCK", body, re.M):
                    self.blocks.add(name)
            grid = re.search(r"MANUFACTURINGGRID ([\d.]+)", text)
            if grid:
                self.grid = float(grid.group(1))
        if self.grid is None:
            raise ValueError(f"no MANUFACTURINGGRID in the LEF files under {platform}/lef")

    def area(self, master):
        width, height = self.sizes[master]
        return width * height


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, faults, detail):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {detail}")
            for fault in faults[:20]:
                print(f"     {fault}")
            if len(faults) > 20:
                print(f"     and {len(faults) - 20} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")

    def verdict(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def row_top(layout, library, row):
    return row[1] + round(library.sites[row[3]][1] * layout.dbu)


def core_box(layout, library):
    if not layout.rows:
        raise ValueError(f"{layout.path}: no rows")
    return (min(row[0] for row in layout.rows), min(row[1] for row in layout.rows),
            max(row[2] for row in layout.rows), max(row_top(layout, library, row) for row in layout.rows))


def check_outline(checker, layout):
    x0, y0, x1, y1 = layout.die
    width, height = layout.um(x1 - x0), layout.um(y1 - y0)
    ratio = width / height
    faults = []
    if abs(ratio - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        faults.append(f"aspect {ratio:.3f}, not {ASPECT:.0f}:1")
    if width <= height:
        faults.append("long side is not east-west")
    checker.result("outline", faults, f"die {width:.3f} x {height:.3f} um, {ratio:.3f}:1")


def check_utilization(checker, layout, library, limit=None, stage="floorplan"):
    x0, y0, x1, y1 = core_box(layout, library)
    core = layout.um(x1 - x0) * layout.um(y1 - y0)
    missing = sorted({part["master"] for part in layout.components.values()} - set(library.sizes))
    if missing:
        checker.result("utilization", missing, "masters without a LEF size")
        return
    used = sum(library.area(part["master"]) for part in layout.components.values()
               if not part["master"].startswith(FILL_MASTERS))
    share = 100.0 * used / core
    faults = []
    if limit is not None:
        if share > limit:
            faults.append(f"{share:.1f}% is above {limit:g}%")
        checker.result(f"utilization ({stage})", faults,
                       f"{share:.1f}% of a {core:.1f} um2 core (cells, taps and macros) in the held outline, "
                       f"at most {limit:g}%")
        return
    if abs(share - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"{share:.1f}% is not within {UTILIZATION_TOLERANCE}% of {TARGET_UTILIZATION}%")
    checker.result("utilization", faults, f"{share:.1f}% of a {core:.1f} um2 core (cells, taps and macros)")


def check_rows(checker, layout, stage):
    faults = [f"row at ({layout.um(x0):.3f}, {layout.um(y):.3f}) is {layout.um(x1 - x0):.3f} um"
              for x0, y, x1, _ in layout.rows if layout.um(x1 - x0) < SHORTEST_ROW_UM]
    if not layout.rows:
        faults.append("no rows")
    checker.result(f"rows ({stage})", faults, f"{len(layout.rows)} row pieces, none under {SHORTEST_ROW_UM:.0f} um")


def engine_count(package):
    with open(package) as source:
        match = re.search(r"localparam int ENGINES = (\d+);", source.read())
    if not match:
        raise ValueError(f"{package}: no ENGINES value")
    return int(match.group(1))


def check_macros(checker, layout, library, engines):
    macros = {name: part for name, part in layout.components.items() if part["master"] in library.blocks}
    grid = round(library.grid * layout.dbu)
    faults = []
    expected = BANKS + 2 * engines
    if len(macros) != expected:
        faults.append(f"{len(macros)} macros, not {expected} (nine banks and two regfiles an engine)")
    for name, part in sorted(macros.items()):
        if part["status"] != "FIXED":
            faults.append(f"{name} is {part['status']}, not fixed")
            continue
        if part["orient"] not in MACRO_ORIENTATIONS:
            faults.append(f"{name} in {part['orient']}, not R0 or MY")
        if part["x"] % grid or part["y"] % grid:
            faults.append(f"{name} at ({part['x']}, {part['y']}) is off the {library.grid} um grid")
    checker.result("macros", faults, f"{len(macros)} macros in R0 or MY on the {library.grid} um grid")

    # keep-outs: a halo on every macro, no row inside it, and room for hold buffers beyond it on the pin side
    faults = []
    for name, part in sorted(macros.items()):
        if not part["halo"] or min(part["halo"]) <= 0:
            faults.append(f"{name} has no halo")
            continue
        width, height = library.sizes[part["master"]]
        left, bottom, right, top = part["halo"]
        box = (part["x"] - left, part["y"] - bottom,
               part["x"] + round(width * layout.dbu) + right, part["y"] + round(height * layout.dbu) + top)
        for row in layout.rows:
            x0, y, x1, _ = row
            if x0 < box[2] and x1 > box[0] and y < box[3] and row_top(layout, library, row) > box[1]:
                faults.append(f"row at ({layout.um(x0):.3f}, {layout.um(y):.3f}) enters the halo of {name}")
        pin_side = box[0] if part["orient"] == "N" else box[2]
        if not any(x0 == pin_side or x1 == pin_side for x0, _, x1, _ in layout.soft):
            faults.append(f"{name} has no soft blockage beside its pins")
    checker.result("keep-outs", faults, "every macro has a halo free of rows and hold room beside its pins")


def pin_edge(layout, pin):
    x0, y0, x1, y1 = layout.die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if layout.um(distances[edge]) <= EDGE_DISTANCE_UM else "inside"


def check_pins(checker, layout):
    x0, y0, x1, y1 = layout.die
    height = y1 - y0
    band = (y0 + SOUTH_BAND[0] * height, y0 + SOUTH_BAND[1] * height)
    centre = (x0 + x1) / 2
    faults = []
    count = 0
    for name, pin in sorted(layout.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        rule = next((rule for rule in PORT_RULES if rule[0].match(name)), None)
        if not rule:
            faults.append(f"{name} has no edge rule")
            continue
        _, edge, layer = rule
        found = pin_edge(layout, pin)
        if found != edge:
            faults.append(f"{name} on the {found} edge, not the {edge}")
        if pin["layers"] != {layer}:
            faults.append(f"{name} on {','.join(sorted(pin['layers']))}, not {layer}")
        if edge in ("west", "east") and not band[0] <= pin["y"] <= band[1]:
            faults.append(f"{name} at y = {layout.um(pin['y']):.3f} um is outside the south band")
        if name.startswith("cdr_") and abs(pin["x"] - centre) > CDR_SPREAD * (x1 - x0):
            faults.append(f"{name} at x = {layout.um(pin['x']):.3f} um is away from the centre")
    checker.result("ports", faults, f"{count} signal ports on their edges and layers")

    faults = []
    for net in ("VDD", "VSS"):
        pin = layout.pins.get(net)
        if not pin:
            faults.append(f"no {net} pin")
        elif not pin["layers"] or not pin["layers"] <= {"M8", "M9"}:
            faults.append(f"{net} pins on {','.join(sorted(pin['layers']))}, not on M8 and M9 alone")
    checker.result("supply pins", faults, "VDD and VSS pins on the M8 and M9 mesh")


def check_layers(checker, flow):
    # The metal stages route only a change's own nets on a finished base, within layers that the change's
    # comparison with its base holds (hold_wires.py compare --held); the layout's layers are the flow's others'.
    calls = []
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        if os.path.basename(path).startswith("metal_"):
            continue
        with open(path) as source:
            for line in source:
                if line.strip().startswith("set_routing_layers"):
                    calls.append((os.path.basename(path), line.split()))
    faults = []
    if len(calls) != 1:
        faults.append(f"{len(calls)} set_routing_layers calls, not one")
    for path, words in calls:
        options = dict(zip(words[1::2], words[2::2]))
        if options.get("-signal") != "M2-M7":
            faults.append(f"{path}: signal layers {options.get('-signal')}, not M2-M7")
        clock = re.fullmatch(r"M(\d)-M(\d)", options.get("-clock", ""))
        if not clock or int(clock.group(1)) < 5 or int(clock.group(2)) > 7:
            faults.append(f"{path}: clock layers {options.get('-clock')}, not within M5-M7")
    checker.result("routing layers", faults, "signals on M2 to M7, clocks on M5 and above")


def check_scan(checker, layout, netlist):
    masters = {name: part["master"] for name, part in layout.components.items()}
    plain = sorted(f"{name} ({master})" for name, master in masters.items()
                   if master.startswith("DFF") and not master.startswith("DFFASR"))
    unscannable = sorted(f"{name} ({master})" for name, master in masters.items() if master.startswith("DFFASR"))
    scan = [name for name, master in masters.items() if master.startswith("SDFH")]
    with open(netlist) as source:
        synthesized = len(re.findall(r"^\s*DFFHQNx\d+_ASAP7_75t_\w+\s", source.read(), re.M))

    # scan enable through buffers and inverter pairs from the port, which placement repair may put in
    pins = {}
    for net, links in layout.nets.items():
        for component, pin in links:
            pins[(component, pin)] = net
    enable_nets = set()
    reached = set()
    pending = [(net, 0) for net, links in layout.nets.items() if ("PIN", "scan_en") in links]
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in reached:
            continue
        reached.add((net, inverted))
        if not inverted:
            enable_nets.add(net)
        for component, pin in layout.nets[net]:
            master = masters.get(component, "")
            if pin == "A" and (master.startswith("BUF") or master.startswith("INV")):
                output = pins.get((component, "Y"))
                if output:
                    pending.append((output, inverted ^ master.startswith("INV")))

    # spare flip-flops are scan flip-flops that the layout adds
    spares = [name for name in scan if name.startswith("spare_")]
    faults = list(plain)
    if len(scan) - len(spares) != synthesized:
        faults.append(f"{len(scan) - len(spares)} scan flip-flops for {synthesized} DFFHQN in the netlist")
    for name in sorted(scan):
        if pins.get((name, "SE")) not in enable_nets:
            faults.append(f"{name} has SE off scan_en")
        if (name, "SI") not in pins:
            faults.append(f"{name} has SI unconnected")
    checker.result("scan flip-flops", faults,
                   f"{len(scan) - len(spares)} SDFH for {synthesized} DFFHQN and {len(spares)} spares, SE on scan_en, "
                   f"no plain flip-flop left")
    print(f"     {len(unscannable)} reset synchronizer flip-flops stay DFFASRHQN, which has no scan twin")
    for entry in unscannable:
        print(f"     {entry}")


def pin_ports(name, statement):
    direction, use, ports = None, "SIGNAL", []
    port = None
    for item in (" ".join(part.split()) for part in statement.split("+")[1:]):
        word = item.split()[0]
        if word == "PORT" or (port is None and word in ("LAYER", "POLYGON", "VIA") + PIN_STATUSES):
            port = {"shapes": [], "place": None}
            ports.append(port)
        if word == "PORT":
            continue
        if word == "DIRECTION":
            direction = item.split()[1]
        elif word == "USE":
            use = item.split()[1]
        elif word in ("NET", "SPECIAL"):
            continue
        elif word in ("LAYER", "POLYGON", "VIA"):
            port["shapes"].append(item)
        elif word in PIN_STATUSES:
            place = re.fullmatch(r"\S+ \( (-?\d+) (-?\d+) \) (\S+)", item)
            if not place:
                raise ValueError(f"pin {name}: unparsed placement '{item}'")
            port["place"] = (int(place.group(1)), int(place.group(2)), place.group(3))
        else:
            raise ValueError(f"pin {name}: unparsed item '{item}'")
    return direction, use, ports


def place_text(layout, place):
    if place is None:
        return "unplaced"
    return f"({layout.um(place[0]):.3f}, {layout.um(place[1]):.3f}) {place[2]}"


def box_text(layout, box):
    return f"({layout.um(box[0]):.3f}, {layout.um(box[1]):.3f}) ({layout.um(box[2]):.3f}, {layout.um(box[3]):.3f}) um"


def check_drop_in_outline(checker, layout, stage, reference, library):
    name = os.path.basename(reference.path)
    faults = []
    if layout.dbu != reference.dbu:
        faults.append(f"{layout.dbu} DEF units a micron, not {reference.dbu}")
    if layout.die != reference.die:
        faults.append(f"die {box_text(layout, layout.die)}, not {box_text(reference, reference.die)}")
    checker.result(f"drop-in die ({stage})", faults, f"die {box_text(layout, layout.die)} as in {name}")

    faults = []
    for design in (layout, reference):
        if len(design.row_specs) != design.row_lines:
            raise ValueError(f"{design.path}: {design.row_lines - len(design.row_specs)} "
                             "ROW lines unparsed")
    core, expected = core_box(layout, library), core_box(reference, library)
    if core != expected:
        faults.append(f"core {box_text(layout, core)}, not {box_text(reference, expected)}")
    rows, expected_rows = sorted(layout.row_specs), sorted(reference.row_specs)
    if len(rows) != len(expected_rows):
        faults.append(f"{len(rows)} row pieces, not {len(expected_rows)}")
    for row, expected_row in zip(rows, expected_rows):
        if row != expected_row:
            y, x, site, orient, across, up, _, _ = row
            faults.append(f"row at ({layout.um(x):.3f}, {layout.um(y):.3f}) {orient} of {across} x {up} {site}, "
                          f"not at ({reference.um(expected_row[1]):.3f}, {reference.um(expected_row[0]):.3f}) "
                          f"{expected_row[3]} of {expected_row[4]} x {expected_row[5]} {expected_row[2]}")
    sites = sum(row[4] * row[5] for row in rows)
    checker.result(f"drop-in core ({stage})", faults,
                   f"core {box_text(layout, core)}, {len(rows)} row pieces of {sites} sites in all, as in {name}")


def check_drop_in_pins(checker, layout, reference):
    name = os.path.basename(reference.path)
    faults = []
    for pin in sorted(set(reference.pin_statements) - set(layout.pin_statements)):
        faults.append(f"{pin} is missing")
    for pin in sorted(set(layout.pin_statements) - set(reference.pin_statements)):
        faults.append(f"{pin} is not in {name}")
    for pin in sorted(set(layout.pin_statements) & set(reference.pin_statements)):
        direction, use, ports = pin_ports(pin, layout.pin_statements[pin])
        expected_direction, expected_use, expected_ports = pin_ports(pin, reference.pin_statements[pin])
        if direction != expected_direction:
            faults.append(f"{pin} has direction {direction}, not {expected_direction}")
        if use != expected_use:
            faults.append(f"{pin} has use {use}, not {expected_use}")
        if len(ports) != len(expected_ports):
            faults.append(f"{pin} has {len(ports)} ports, not {len(expected_ports)}")
        for number, (port, expected_port) in enumerate(zip(ports, expected_ports), 1):
            if port["place"] != expected_port["place"]:
                faults.append(f"{pin} port {number} at {place_text(layout, port['place'])}, "
                              f"not {place_text(reference, expected_port['place'])}")
            shapes, expected_shapes = collections.Counter(port["shapes"]), collections.Counter(expected_port["shapes"])
            for shape in sorted(shapes - expected_shapes):
                faults.append(f"{pin} port {number} has {shape}, which {name} has not")
            for shape in sorted(expected_shapes - shapes):
                faults.append(f"{pin} port {number} lacks {shape}")
    supplies = sum(1 for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND"))
    checker.result("drop-in pins", faults,
                   f"{len(layout.pin_statements)} pins ({supplies} supply) with the direction, use, shapes and "
                   f"placement of {name}")

    check_pin_order(checker, layout, reference, "drop-in pin order")


def check_pin_order(checker, layout, reference, title):
    """signal pins along each edge in the reference's order, each on the reference's layers"""
    name = os.path.basename(reference.path)
    faults = []
    for pin, detail in sorted(layout.pins.items()):
        expected = reference.pins.get(pin)
        if expected is None:
            faults.append(f"{pin} is not in {name}")
        elif detail["layers"] != expected["layers"]:
            faults.append(f"{pin} on {','.join(sorted(detail['layers']))}, not {','.join(sorted(expected['layers']))}")
    for pin in sorted(set(reference.pins) - set(layout.pins)):
        faults.append(f"{pin} is missing")
    orders = []
    for design in (layout, reference):
        edges = {}
        for pin, detail in design.pins.items():
            if detail["use"] in ("POWER", "GROUND") or detail["x"] is None:
                continue
            edge = pin_edge(design, detail)
            along = detail["x"] if edge in ("south", "north") else detail["y"]
            edges.setdefault(edge, []).append((along, pin))
        orders.append({edge: [pin for _, pin in sorted(pins)] for edge, pins in edges.items()})
    order, expected = orders
    for edge in sorted(set(order) | set(expected)):
        pins, expected_pins = order.get(edge, []), expected.get(edge, [])
        if pins == expected_pins:
            continue
        place = f"on the {edge} edge" if edge != "inside" else "off every edge"
        if len(pins) != len(expected_pins):
            faults.append(f"{len(pins)} signal pins {place}, not {len(expected_pins)}")
        index = next((index for index, (pin, expected_pin) in enumerate(zip(pins, expected_pins))
                      if pin != expected_pin), min(len(pins), len(expected_pins)))
        if index < min(len(pins), len(expected_pins)):
            faults.append(f"pin {index + 1} {place} is {pins[index]}, not {expected_pins[index]}")
    counts = ", ".join(f"{len(order[edge])} {edge}" for edge in ("west", "east", "north", "south", "inside")
                       if edge in order)
    checker.result(title, faults, f"signal pins along each edge and on the layers of {name} ({counts})")


def main():
    parser = argparse.ArgumentParser(
        description="floorplan and scan rules of a placed layout of pjc or pjc3, or of a drop-in grade")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "pjc"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "pjc_pkg.sv"),
                        help="the level's package, which gives its engine count")
    parser.add_argument("--floorplan", help="floorplan DEF (default BUILD/floorplan.def)")
    parser.add_argument("--placed", help="placed DEF (default BUILD/place.def)")
    parser.add_argument("--netlist", help="synthesized netlist (default BUILD/synth.v)")
    parser.add_argument("--flow", default=os.path.join(ROOT, "flow"))
    parser.add_argument("--drop-in", metavar="DEF",
                        help="DEF of the level that this one replaces, whose outline and pins it keeps (its final DEF, "
                             "since its floorplan DEF holds the scan ports at provisional places)")
    parser.add_argument("--utilization-max", type=float, metavar="PERCENT",
                        help="utilization bound at the floorplan of a level that holds its outline (a drop-in, or a "
                             "level with an outline of its own); without it the level is held to the starting "
                             "utilization")
    parser.add_argument("--placed-utilization-max", type=float, metavar="PERCENT",
                        help="utilization bound after placement")
    parser.add_argument("--final", metavar="DEF", help="final DEF, whose utilization is held to --final-utilization-max")
    parser.add_argument("--final-utilization-max", type=float, metavar="PERCENT")
    parser.add_argument("--pin-order", metavar="DEF",
                        help="DEF of a level whose pin names, layers and order along each edge this one keeps in an "
                             "outline of its own")
    parser.add_argument("--changed", metavar="DEF",
                        help="final DEF of a metal-only change, whose outline, pins and pin order along each edge "
                             "are checked against --drop-in, the base's final DEF, and nothing else")
    arguments = parser.parse_args()
    if (arguments.final is None) != (arguments.final_utilization_max is None):
        parser.error("--final and --final-utilization-max go together")
    if arguments.changed and not arguments.drop_in:
        parser.error("--changed needs --drop-in")

    checker = Checker()
    if arguments.changed:
        try:
            library = Library(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
            changed = Def(arguments.changed)
            reference = Def(arguments.drop_in)
            check_drop_in_outline(checker, changed, "changed", reference, library)
            check_drop_in_pins(checker, changed, reference)
        except (OSError, KeyError, ValueError) as error:
            checker.result("inputs", [str(error)], "the check could not run")
        return checker.verdict()
    try:
        library = Library(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7"))
        floorplan = Def(arguments.floorplan or os.path.join(arguments.build, "floorplan.def"))
        placed = Def(arguments.placed or os.path.join(arguments.build, "place.def"))
        check_outline(checker, placed)
        check_utilization(checker, floorplan, library, arguments.utilization_max)
        if arguments.placed_utilization_max is not None:
            check_utilization(checker, placed, library, arguments.placed_utilization_max, "placed")
        if arguments.final:
            check_utilization(checker, Def(arguments.final), library, arguments.final_utilization_max, "final")
        check_rows(checker, floorplan, "floorplan")
        check_rows(checker, placed, "placed")
        check_macros(checker, placed, library, engine_count(arguments.package))
        check_pins(checker, placed)
        check_layers(checker, arguments.flow)
        check_scan(checker, placed, arguments.netlist or os.path.join(arguments.build, "synth.v"))
        if arguments.drop_in:
            reference = Def(arguments.drop_in)
            check_drop_in_outline(checker, floorplan, "floorplan", reference, library)
            check_drop_in_outline(checker, placed, "placed", reference, library)

            # Pins are compared after placement, because the floorplan leaves the scan ports at provisional
            # places that the placement fixes.
            check_drop_in_pins(checker, placed, reference)
        if arguments.pin_order:
            check_pin_order(checker, placed, Def(arguments.pin_order), "pin order")
    except (OSError, KeyError, ValueError) as error:
        checker.result("inputs", [str(error)], "the check could not run")
    return checker.verdict()


if __name__ == "__main__":
    sys.exit(main())
