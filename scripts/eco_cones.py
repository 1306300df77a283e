"""Functional ECO patch: carries the fan-in cones of changed and new registers from a new netlist into a layout.

The changed registers are named by patterns, from the RTL change, and the new ones are those that the layout
lacks. Their cones, down to registers, macros and ports, are copied from the new netlist with new names, the
new registers become scan flip-flops stitched next to a chained register on the same clock leaf, and the
layout's gates that lose their last load are removed. The result is a Tcl script of database edits, a record
and the new scan chain table.
"""

import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

PREFIX = "freeze_eco_"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fake")


# netlists

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bh][0-9a-fA-FxXzZ]+|\d+|\S")
    return pattern.findall(text)


class Netlist:
    def __init__(self, path):
        self.cells = {}          # instance: master
        self.pins = {}           # instance: {pin: net}
        self.ports = {}          # port bit: direction
        self.read(Path(path).read_text())

    def read(self, text):
        words = tokens(text)
        position = 0
        widths = {}

        def take():
            nonlocal position
            position += 1
            return words[position - 1]

        while position < len(words) and words[position] != "module":
            position += 1
        position += 1
        take()
        while take() != ";":
            pass
        while position < len(words):
            word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "wire", "inout"):
                msb = lsb = None
                if words[position] == "[":
                    take()
                    msb = int(take())
                    take()
                    lsb = int(take())
                    take()
                names = []
                while True:
                    name = take()
                    names.append(name)
                    if take() == ";":
                        break
                for name in names:
                    name = unescape(name)
                    if word in ("input", "output"):
                        if msb is None:
                            self.ports[name] = word
                        else:
                            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                                self.ports[f"{name}[{bit}]"] = word
                    if msb is not None:
                        widths[name] = (msb, lsb)
                continue
            if word == "assign":
                raise SystemExit("eco_cones: assign statements are not expected in a mapped netlist")
            master = word
            instance = unescape(take())
            if take() != "(":
                raise SystemExit(f"eco_cones: cannot parse instance {instance}")
            pins = {}
            while True:
                word = take()
                if word == ")":
                    break
                if word == ",":
                    continue
                if not word.startswith("."):
                    raise SystemExit(f"eco_cones: cannot parse the pins of {instance}")
                pin = word[1:] if len(word) > 1 else take()
                take()
                bits = []
                depth = 0
                expression = []
                while True:
                    word = take()
                    if word == "(":
                        depth += 1
                    if word == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    expression.append(word)
                bits = expand(expression, widths)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, net in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = net
            take()
            self.cells[instance] = master
            self.pins[instance] = pins


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def expand(expression, widths):
    if not expression:
        return [None]
    if expression[0] == "{":
        parts, current = [], []
        for word in expression[1:-1]:
            if word == ",":
                parts.append(current)
                current = []
            else:
                current.append(word)
        parts.append(current)
        bits = []
        for part in parts:
            bits += expand(part, widths)
        return bits
    name = unescape(expression[0])
    if re.match(r"\d+'[bh]", name):
        return [f"const:{name}"]
    if len(expression) == 4 and expression[1] == "[":
        return [f"{name}[{expression[2]}]"]
    if len(expression) == 6 and expression[1] == "[":
        msb, lsb = int(expression[2]), int(expression[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if len(expression) == 1 and name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    if len(expression) != 1:
        raise SystemExit(f"eco_cones: cannot read net expression {' '.join(expression)}")
    return [name]


def read_directions(paths):
    directions = defaultdict(dict)
    master = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return directions


class Graph:
    """drivers and loads of every net"""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        for instance, pins in netlist.pins.items():
            master = netlist.cells[instance]
            for pin, net in pins.items():
                if net is None:
                    continue
                direction = self.direction(directions, master, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))

    @staticmethod
    def direction(directions, master, pin):
        table = directions.get(master)
        if table is None:
            raise SystemExit(f"eco_cones: no LEF view of {master}")
        base = pin.split("[")[0]
        if pin in table:
            return table[pin]
        if base in table:
            return table[base]
        raise SystemExit(f"eco_cones: {master} has no pin {pin}")


def kind(master):
    if PHYSICAL.match(master):
        return "physical"
    if REGISTER.match(master):
        return "register"
    if CLOCK_GATE.match(master):
        return "gate"
    if MACRO.match(master):
        return "macro"
    return "logic"


def function_of(master):
    """cell name without drive strength and threshold flavour"""
    name = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    return re.sub(r"x[0-9p]+f?$", "", name)


def data_pin(netlist, instance):
    pins = netlist.pins[instance]
    if "D" not in pins:
        raise SystemExit(f"eco_cones: register {instance} has no D pin")
    return pins["D"]


# cone signatures

def signatures(netlist, graph, boundary_name):
    memo = {}

    def signature(net, depth=0):
        if net is None:
            return "open"
        if net.startswith("const:"):
            return net
        if net in memo:
            return memo[net]
        driver = graph.driver.get(net)
        if driver is None:
            result = "undriven"
        elif driver[0] == "port":
            result = f"port:{driver[1]}"
        else:
            instance, pin = driver
            master = netlist.cells[instance]
            if kind(master) != "logic":
                result = f"{kind(master)}:{boundary_name(instance)}:{pin}"
            else:
                memo[net] = "loop"
                inputs = sorted(f"{name}={signature(other, depth + 1)}"
                                for name, other in netlist.pins[instance].items()
                                if name != pin and other is not None
                                and Graph.direction(directions, master, name) != "OUTPUT")
                result = f"{function_of(master)}.{pin}(" + ",".join(inputs) + ")"
                result = str(hash(result))
        memo[net] = result
        return result

    return signature


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# placement

def read_locations(path):
    locations = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = 1000
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return locations


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the layout (the start database's)")
    parser.add_argument("--layout-def", required=True, help="DEF of the start database, for locations")
    parser.add_argument("--built-from", required=True, help="synthesized netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--chains", required=True, help="scan chain table of the start layout")
    parser.add_argument("--registers", required=True, help="patterns of the registers that the change alters")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--removed", required=True, help="list of the layout's cells that the patch removes")
    arguments = parser.parse_args()

    global directions
    directions = read_directions(arguments.lef)
    layout = Netlist(arguments.layout)
    built = Netlist(arguments.built_from)
    new = Netlist(arguments.new)
    layout_graph = Graph(layout, directions)
    built_graph = Graph(built, directions)
    new_graph = Graph(new, directions)

    # registers that change or come
    layout_registers = {name for name, master in layout.cells.items() if kind(master) == "register"}
    new_registers = sorted(name for name, master in new.cells.items() if kind(master) == "register")
    built_registers = {name for name, master in built.cells.items() if kind(master) == "register"}
    missing = sorted(built_registers - set(new_registers))
    if missing:
        raise SystemExit(f"eco_cones: registers of the layout that the new netlist drops: {missing[:10]}")
    if built_registers != layout_registers:
        raise SystemExit("eco_cones: the layout's registers differ from those of the netlist it was built from")
    patterns = []
    for line in Path(arguments.registers).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            patterns.append((line, re.compile(re.escape(line).replace("\\*", ".*") + "$")))
    if not patterns:
        raise SystemExit(f"eco_cones: no register pattern in {arguments.registers}")
    listed = {name for name in new_registers
              if any(pattern.match(register_name(name)) for _, pattern in patterns)}
    unmatched = [text for text, pattern in patterns if not any(pattern.match(register_name(name)) for name in listed)]
    if unmatched:
        raise SystemExit(f"eco_cones: patterns that match no register: {unmatched}")
    added = [name for name in new_registers if name not in layout_registers]
    unlisted = [name for name in added if name not in listed]
    if unlisted:
        raise SystemExit(f"eco_cones: new registers that no pattern names: {unlisted}")
    changed = [name for name in new_registers if name in layout_registers and name in listed]

    # the cones of the listed registers must differ; others may differ where synthesis drew them anew
    built_signature = signatures(built, built_graph, lambda name: name)
    new_signature = signatures(new, new_graph, lambda name: name)
    same = [name for name in changed if built_signature(data_pin(built, name)) == new_signature(data_pin(new, name))]
    redrawn = [name for name in new_registers if name in layout_registers and name not in listed
               and built_signature(data_pin(built, name)) != new_signature(data_pin(new, name))]
    for name in changed:
        if built.pins[name].get("CLK") is None or new.pins[name].get("CLK") is None:
            raise SystemExit(f"eco_cones: register {name} has no clock")

    # cones of the new netlist
    cone = []
    seen = set()
    boundary = {}

    # an input port's logic in the layout hangs behind the port's own buffer, so new loads go there too
    def port_boundary(port):
        loads = layout_graph.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port":
            instance, _ = loads[0]
            master = layout.cells[instance]
            if function_of(master) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                outputs = [name for name in layout.pins[instance]
                           if Graph.direction(directions, master, name) == "OUTPUT"]
                return ("pin", instance, outputs[0])
        return ("port", port)

    def collect(net):
        if net is None or net in seen:
            return
        seen.add(net)
        if net.startswith("const:"):
            raise SystemExit(f"eco_cones: constant {net} in a cone; the netlist ties constants with cells")
        driver = new_graph.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_cones: net {net} of the new netlist has no driver")
        if driver[0] == "port":
            boundary[net] = port_boundary(driver[1])
            return
        instance, pin = driver
        master = new.cells[instance]
        if kind(master) != "logic":
            if instance not in layout.cells and instance not in added:
                raise SystemExit(f"eco_cones: cone boundary {instance} is not in the layout")
            boundary[net] = ("pin", instance, pin)
            return
        cone.append(instance)
        for name, other in new.pins[instance].items():
            if Graph.direction(directions, master, name) != "OUTPUT":
                collect(other)

    targets = changed + added
    for name in targets:
        collect(data_pin(new, name))
    cone_cells = list(dict.fromkeys(cone))

    # gates of the layout that lose their last load
    removed_loads = {(name, "D") for name in changed}
    dead = set()
    candidates = set()
    for name in changed:
        net = layout.pins[name].get("D")
        driver = layout_graph.driver.get(net)
        if driver and driver[0] != "port":
            candidates.add(driver[0])
    while candidates:
        instance = candidates.pop()
        if instance in dead or kind(layout.cells[instance]) != "logic":
            continue
        master = layout.cells[instance]
        outputs = [net for pin, net in layout.pins[instance].items()
                   if net is not None and Graph.direction(directions, master, pin) == "OUTPUT"]
        live = False
        for net in outputs:
            for load in layout_graph.loads.get(net, []):
                if load[0] == "port" or (load[0] not in dead and load not in removed_loads):
                    live = True
        if live:
            continue
        dead.add(instance)
        for pin, net in layout.pins[instance].items():
            if net is not None and Graph.direction(directions, master, pin) != "OUTPUT":
                driver = layout_graph.driver.get(net)
                if driver and driver[0] != "port":
                    candidates.add(driver[0])

    # locations
    locations = read_locations(arguments.layout_def)
    position = {}
    neighbours = defaultdict(list)
    new_names = {instance: PREFIX + re.sub(r"[^A-Za-z0-9_]", "_", instance) for instance in cone_cells}
    for name in added:
        new_names[name] = name

    def layout_instance_of(net):
        """layout instances at a boundary net of the new netlist"""
        entry = boundary[net]
        if entry[0] == "port":
            return []
        return [entry[1]] if entry[1] in locations else []

    for instance in cone_cells + added:
        master = new.cells[instance]
        for pin, net in new.pins[instance].items():
            if net is None:
                continue
            if net in boundary:
                neighbours[instance] += [("fixed", name) for name in layout_instance_of(net)]
            driver = new_graph.driver.get(net)
            if driver and driver[0] in new_names and driver[0] != instance:
                neighbours[instance].append(("new", driver[0]))
            for load in new_graph.loads.get(net, []):
                if load[0] in new_names and load[0] != instance:
                    neighbours[instance].append(("new", load[0]))
    for name in changed + added:
        root = data_pin(new, name)
        driver = new_graph.driver.get(root)
        if driver and driver[0] in new_names:
            if name in locations:
                neighbours[driver[0]].append(("fixed", name))
        for load in new_graph.loads.get(new.pins[name].get("QN"), []) if name in added else []:
            if load[0] in locations and load[0] not in changed:
                neighbours[name].append(("fixed", load[0]))
    centre = (sum(x for x, _ in locations.values()) / len(locations),
              sum(y for _, y in locations.values()) / len(locations))
    for instance in new_names:
        fixed = [locations[name] for kind_, name in neighbours[instance] if kind_ == "fixed"]
        position[instance] = (sum(x for x, _ in fixed) / len(fixed), sum(y for _, y in fixed) / len(fixed)) \
            if fixed else centre
    for _ in range(20):
        for instance in new_names:
            points = [locations[name] if kind_ == "fixed" else position[name] for kind_, name in neighbours[instance]]
            if points:
                position[instance] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # scan stitching
    # each new register goes into the chain of its clock, ahead of the nearest chained register of that clock
    chains = []
    header = None
    for line in Path(arguments.chains).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            header = line
            continue
        chains.append({"chain": int(words[0]), "clock": words[1], "length": int(words[2]),
                       "parity": int(words[3]), "first": words[4], "last": words[5]})
    if header is None or not chains:
        raise SystemExit(f"eco_cones: no chains in {arguments.chains}")

    def follow_scan(instance):
        """next chained register after instance, through buffers of the shift path"""
        net = layout.pins[instance]["QN"]
        frontier = [net]
        visited = set()
        while frontier:
            net = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, pin in layout_graph.loads.get(net, []):
                if load == "port":
                    if pin.startswith("scan_out"):
                        return ("port", pin)
                    continue
                if pin == "SI":
                    return (load, pin)
                master = layout.cells[load]
                if function_of(master) in ("BUF", "INV", "HB1", "HB2", "HB3", "HB4"):
                    frontier += [other for name, other in layout.pins[load].items()
                                 if Graph.direction(directions, master, name) == "OUTPUT"]
        raise SystemExit(f"eco_cones: the shift path after {instance} leads to no scan input")

    membership = {}
    for chain in chains:
        first = chain["first"].replace("\\[", "[").replace("\\]", "]")
        last = chain["last"].replace("\\[", "[").replace("\\]", "]")
        instance = first
        count = 0
        while True:
            membership[instance] = chain["chain"]
            count += 1
            if instance == last:
                break
            instance, _ = follow_scan(instance)
            if instance == "port":
                raise SystemExit(f"eco_cones: chain {chain['chain']} reaches a scan output before its last register")
        if count != chain["length"]:
            raise SystemExit(f"eco_cones: chain {chain['chain']} holds {count} registers, the table says {chain['length']}")

    def clock_root(netlist, graph, instance):
        net = netlist.pins[instance].get("CLK")
        for _ in range(64):
            driver = graph.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            master = netlist.cells[driver[0]]
            net = netlist.pins[driver[0]].get("CLK") if kind(master) == "gate" else netlist.pins[driver[0]].get("A")
        return None

    stitches = []
    clocks = {}
    for name in added:
        root = clock_root(new, new_graph, name)
        chain_clock = {"clk": "clk", "hclk": "hclk"}.get(root)
        if chain_clock is None:
            raise SystemExit(f"eco_cones: new register {name} has no clock from a clock port")
        # clock net: the leaf of a register on the same gated clock in the new netlist, nearest in the layout
        gated = new.pins[name]["CLK"]
        siblings = [load for load, pin in new_graph.loads.get(gated, [])
                    if pin == "CLK" and load in layout.cells and load in locations
                    and kind(layout.cells[load]) == "register"]
        if not siblings:
            raise SystemExit(f"eco_cones: new register {name} shares its clock with no register of the layout")
        x, y = position[name]
        sibling = min(siblings, key=lambda other: math.dist(locations[other], (x, y)))
        clocks[name] = sibling
        firsts = {chain["first"].replace("\\[", "[").replace("\\]", "]") for chain in chains}
        leaf = layout.pins[sibling]["CLK"]
        candidates = [other for other, chain in membership.items()
                      if chains[chain]["clock"] == chain_clock and other in locations and other not in firsts
                      and other in layout.pins]
        same_leaf = [other for other in candidates if layout.pins[other].get("CLK") == leaf]
        after = min(same_leaf or candidates, key=lambda other: math.dist(locations[other], (x, y)))
        stitches.append((name, after))
        membership[name] = membership[after]

    # script
    lines = [f"# generated by scripts/eco_cones.py from {arguments.new}; do not edit"]
    lines.append("set eco_boundary [dict create]")
    boundary_names = {}
    for index, (net, entry) in enumerate(sorted(boundary.items())):
        label = f"b{index}"
        boundary_names[net] = label
        if entry[0] == "port":
            lines.append(f"eco_boundary_port {label} {tcl_word(entry[1])}")
        elif entry[1] in added:
            continue
        else:
            lines.append(f"eco_boundary_pin {label} {tcl_word(odb_name(entry[1]))} {tcl_word(entry[2])}")

    # nets of the copied cones
    nets = {}

    def net_label(net):
        entry = boundary.get(net)
        if entry is not None and (entry[0] == "port" or entry[1] not in added):
            return ("boundary", boundary_names[net])
        if net not in nets:
            nets[net] = f"{PREFIX}net_{len(nets)}"
            lines.append(f"eco_net {tcl_word(nets[net])}")
        return ("new", nets[net])

    for instance in cone_cells + added:
        master = new.cells[instance] if instance in cone_cells else SCAN_FLOP
        x, y = position[instance]
        lines.append(f"eco_inst {tcl_word(odb_name(new_names[instance]))} {master} {x:.3f} {y:.3f}")
    for instance in cone_cells + added:
        for pin, net in new.pins[instance].items():
            if net is None or (instance in added and pin == "CLK"):
                continue
            source, label = net_label(net)
            lines.append(f"eco_connect {tcl_word(odb_name(new_names[instance]))} {pin} {source} {tcl_word(label)}")
    for name in changed:
        source, label = net_label(data_pin(new, name))
        lines.append(f"eco_connect {tcl_word(odb_name(name))} D {source} {tcl_word(label)}")
    for name in added:
        lines.append(f"eco_clock {tcl_word(odb_name(name))} {tcl_word(odb_name(clocks[name]))}")
    for name, after in stitches:
        lines.append(f"eco_stitch {tcl_word(odb_name(name))} {tcl_word(odb_name(after))}")
    for instance in sorted(dead):
        lines.append(f"eco_remove {tcl_word(odb_name(instance))}")
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")
    Path(arguments.removed).write_text("".join(odb_name(name) + "\n" for name in sorted(dead)))

    # chain table: a new register ahead of another adds one stage, which inverts
    for name, after in stitches:
        chain = chains[membership[after]]
        chain["length"] += 1
        chain["parity"] ^= 1
    table = [header] + [f"{c['chain']:<5} {c['clock']:<8} {c['length']:<6} {c['parity']:<6} {c['first']:<50} {c['last']}"
                        for c in chains]
    Path(arguments.chains_out).write_text("\n".join(table) + "\n")

    # record
    record = [f"registers changed: {len(changed)}", f"registers added: {len(added)}",
              f"listed registers whose cone kept its structure: {len(same)}",
              f"unlisted registers whose cone synthesis drew anew (not carried): {len(redrawn)}",
              f"cone cells copied: {len(cone_cells)}", f"cone nets: {len(nets)}",
              f"boundary nets: {len(boundary)}", f"layout cells removed: {len(dead)}"]
    groups = defaultdict(int)
    for name in changed:
        groups[re.sub(r"\[\d+\]", "[*]", register_name(name))] += 1
    record += [f"changed {group}: {count}" for group, count in sorted(groups.items())]
    groups = defaultdict(int)
    for name in added:
        groups[re.sub(r"\[\d+\]", "[*]", register_name(name))] += 1
    record += [f"added {group}: {count}" for group, count in sorted(groups.items())]
    for name, after in stitches:
        record.append(f"stitched {name} ahead of {after} in chain {membership[after]}, clock from {clocks[name]}")
    Path(arguments.record).write_text("\n".join(record) + "\n")
    print("\n".join(record[:8]))


if __name__ == "__main__":
    sys.exit(main())
