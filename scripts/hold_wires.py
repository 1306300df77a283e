"""Holds the wiring of a routed DEF while a few nets are routed again, and splices their new wiring back.

The router moves neighbouring wires and clock trunks when it routes a change, whatever their wire type. In a
scratch copy of the layout every routed net but the changed ones becomes a special net whose wires and vias are
special wiring, which the router keeps as it is. 'hold' writes that copy; 'splice' takes the changed nets'
entries from the copy once routed and puts them into the patched DEF, leaving every other line of it as it was.
'compare' checks a changed layout against its base: the same components, special nets and wiring of every other
net, and it lists the layers that the changed nets take in each, the wire segments and vias added and removed on
every layer over all nets, and the masks that change. With --pins it also checks that every pin of a changed net
is reached, and lists the changed nets' dead ends, which pass only where the stub climbs to a --held layer before
a fork or a pin.

With --pins (the pin file that metal_eco.tcl writes under PJC_METAL_KEEP=1) a net that the change touches keeps
its base wiring. 'hold' cuts back the wire that served a pin the net lost, up to a branch or a kept pin, and
removes nothing above --layers, where a dangling stub is left instead. Cut pieces next to metal that would be
left below its minimum area are put back. The kept wire is held as special wiring with the kept pins. The gained
pins form a scratch net of their own with an IO pin that takes the place of the kept wire piece nearest to them,
which is left out of the held wiring so that the two don't short in the router's view. 'splice' joins the new
piece to the kept wire, less what the router drew over the tap. Kept wire that then leads nowhere from the new
piece's fork, on the layers that the change may alter, is cut back to that fork, unless the metal left there would
fall below its minimum area or the wire below its minimum length. Nets that the change makes are routed whole, and
so is a touched net left with one pin and no pin gained, which then keeps no wire below --layers' top.
"""

import argparse
import os
import re
import sys
from collections import deque
from pathlib import Path


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"hold_wires: no {name} section")
    return match


def with_section(text, name, body):
    """TEXT with its section NAME made of the entries BODY."""
    match = sections(text, name)
    return text[:match.start()] + f"{name} {len(body)} ;\n" + "".join(body) + f"END {name}\n" + text[match.end():]


def entries(body):
    """The entries of a NETS or SPECIALNETS body, each from its '- ' line to its closing ';'."""
    parts = re.split(r"(?m)^(?=    - )", body)
    result = [part for part in parts if part.strip()]
    for part in result:
        if not part.rstrip().endswith(";"):
            raise SystemExit(f"hold_wires: unterminated entry {part[:80]!r}")
    return result


def net_name(entry):
    return entry.split()[1]


def rules(text, units):
    """Non-default rules: {rule: {layer: width in DEF units}}."""
    found = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not match:
        return found
    rule = None
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            rule = words[1]
            found[rule] = {}
        elif rule and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            found[rule][words[2]] = int(words[4])
    return found


def special_entry(entry, default_widths, rule_widths):
    """A routed regular net entry rewritten as a special net with the same shapes."""
    head, _, routing = entry.partition("+ ROUTED")
    if not routing:
        return None
    head = head.rstrip()
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    widths = dict(default_widths)
    if rule:
        widths.update(rule_widths[rule.group(1)])
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    routing = routing.rstrip().rstrip(";")
    shapes = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens.pop(0)
        taper = False
        if tokens and tokens[0] == "TAPER":
            taper = True
            tokens.pop(0)
        width = default_widths[layer] if taper else widths[layer]
        last = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    raise SystemExit(f"hold_wires: extension values are not handled: {statement.strip()}")
                if last is not None:
                    shapes.append(segment(layer, width, last, (x, y)))
                last = (x, y)
            elif token == "RECT":
                values = [tokens.pop(0) for _ in range(6)]
                dx1, dy1, dx2, dy2 = (int(value) for value in values[1:5])
                shapes.append(rectangle(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            elif token == "VIRTUAL":
                raise SystemExit(f"hold_wires: virtual points are not handled: {statement.strip()}")
            else:
                shapes.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
    if not shapes:
        return None
    return head + "\n      + ROUTED " + "\n      NEW ".join(shapes) + " ;\n"


def segment(layer, width, start, end):
    """A regular wire runs half its width past each end, so the special wire is drawn that much longer."""
    half = width // 2
    (x1, y1), (x2, y2) = sorted([start, end])
    if y1 == y2 and x1 != x2:
        return f"{layer} {width} ( {x1 - half} {y1} ) ( {x2 + half} {y2} )"
    if x1 == x2 and y1 != y2:
        return f"{layer} {width} ( {x1} {y1 - half} ) ( {x2} {y2 + half} )"
    if (x1, y1) == (x2, y2):
        return f"{layer} {width} ( {x1 - half} {y1} ) ( {x1 + half} {y1} )"
    raise SystemExit(f"hold_wires: diagonal wire on {layer} from {start} to {end}")


def rectangle(layer, box):
    """A patch as a wire along its longer side; an odd width grows by one unit, since wires are even."""
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1:
        width = y2 - y1 + (y2 - y1) % 2
        middle = y1 + width // 2
        return f"{layer} {width} ( {x1} {middle} ) ( {x2} {middle} )"
    width = x2 - x1 + (x2 - x1) % 2
    middle = x1 + width // 2
    return f"{layer} {width} ( {middle} {y1} ) ( {middle} {y2} )"


def layer_order(tech_lef):
    order = []
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER" and words[1] not in order:
            order.append(words[1])
    return order


def via_layers(tech_lef, text):
    """{via: (bottom metal, cut, top metal)} for the tech LEF's vias and those that the DEF defines."""
    order = layer_order(tech_lef)
    found = {}

    def ranked(name, layers):
        layers = sorted(set(layers), key=order.index)
        if len(layers) != 3:
            raise SystemExit(f"hold_wires: via {name} is on layers {layers}")
        return tuple(layers)

    via = None
    layers = []
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via, layers = words[1], []
        elif via and len(words) >= 2 and words[0] == "LAYER":
            layers.append(words[1])
        elif via and len(words) >= 2 and words[0] == "END" and words[1] == via:
            found[via] = ranked(via, layers)
            via = None
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if match:
        for entry in entries(match.group(1)):
            named = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
            layers = list(named.groups()) if named else re.findall(r"\+ RECT (\S+)", entry)
            found[net_name(entry)] = ranked(net_name(entry), layers)
    return found


def layer_range(text, order):
    """'M2-M4' as its metals, M1 up to the top one, and the vias between them: the layers a change may alter."""
    match = re.fullmatch(r"(M\d+)-(M\d+)", text)
    if not match or match.group(1) not in order or match.group(2) not in order:
        raise SystemExit(f"hold_wires: --layers takes a range such as M2-M4, not {text}")
    top = int(match.group(2)[1:])
    metals = {f"M{number}" for number in range(1, top + 1)}
    cuts = {f"V{number}" for number in range(1, top)}
    return metals, cuts


def routing(entry):
    """The head of a NETS entry and its routing statements."""
    head, _, routed = entry.partition("+ ROUTED")
    if not routed:
        return entry.rstrip().rstrip(";").rstrip(), []
    routed = routed.rstrip().rstrip(";")
    return head.rstrip(), [statement.strip() for statement in re.split(r"\bNEW\b", routed) if statement.strip()]


def statement_shapes(statement, vias):
    """Wires ('wire', layer, start, end), vias ('via', name, point, layers) and patches ('rect', layer, box)."""
    tokens = re.findall(r"\(|\)|[^\s()]+", statement)
    layer = tokens.pop(0)
    if tokens and tokens[0] == "TAPER":
        tokens.pop(0)
    shapes = []
    last = None
    while tokens:
        token = tokens.pop(0)
        if token == "(":
            values = []
            while tokens[0] != ")":
                values.append(tokens.pop(0))
            tokens.pop(0)
            if len(values) != 2:
                raise SystemExit(f"hold_wires: point {values} is not handled: {statement}")
            point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
            if last is not None:
                shapes.append(("wire", layer, last, point))
            last = point
        elif token == "RECT":
            values = [tokens.pop(0) for _ in range(6)]
            dx1, dy1, dx2, dy2 = (int(value) for value in values[1:5])
            # the patch counts as reaching its own point, where the via or wire end that it fills out lies
            shapes.append(("rect", layer, (min(last[0], last[0] + dx1), min(last[1], last[1] + dy1),
                                           max(last[0], last[0] + dx2), max(last[1], last[1] + dy2)),
                           (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
        elif token in vias:
            shapes.append(("via", token, last, vias[token]))
            bottom, _, top = vias[token]
            layer = top if layer == bottom else bottom
        else:
            raise SystemExit(f"hold_wires: '{token}' is not handled: {statement}")
    return shapes


def lef_rules(tech_lef, units):
    """Minimum area of each metal layer in DEF units squared, and each via's pads by layer."""
    min_area = {}
    pads = {}
    layer = None
    via = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer, via = words[1], None
        elif len(words) >= 2 and words[0] == "VIA":
            via, layer = words[1], None
            pads[via] = {}
        elif via and len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif via and layer and len(words) >= 5 and words[0] == "RECT":
            pads[via].setdefault(layer, []).append(tuple(round(float(value) * units) for value in words[1:5]))
        elif not via and layer and len(words) >= 2 and words[0] == "AREA" and layer not in min_area:
            min_area[layer] = float(words[1]) * units * units
        elif len(words) >= 2 and words[0] == "END" and words[1] in (via, layer):
            layer = via = None
    return min_area, pads


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def on_wire(point, start, end):
    return (min(start[0], end[0]) <= point[0] <= max(start[0], end[0])
            and min(start[1], end[1]) <= point[1] <= max(start[1], end[1]))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def touching_groups(shapes):
    """The shapes, (number, box) each, in groups of shapes that touch one another, in order of first member."""
    groups = list(range(len(shapes)))

    def root(index):
        while groups[index] != index:
            groups[index] = groups[groups[index]]
            index = groups[index]
        return index
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if overlap(shapes[first][1], shapes[second][1]):
                groups[root(first)] = root(second)
    members = {}
    for index, (number, box) in enumerate(shapes):
        members.setdefault(root(index), []).append((number, box))
    return list(members.values())


def wire_box(start, end, half=0):
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


class Wiring:
    """A net's routing as pieces: wires split wherever another shape of the net meets them, vias and patches."""

    def __init__(self, statements, vias):
        self.statements = statements
        self.shapes = [statement_shapes(statement, vias) for statement in statements]
        wires = [(index, number, shape) for index, shapes in enumerate(self.shapes)
                 for number, shape in enumerate(shapes) if shape[0] == "wire"]
        others = [(index, number, shape) for index, shapes in enumerate(self.shapes)
                  for number, shape in enumerate(shapes) if shape[0] != "wire"]
        self.pieces = []
        for index, number, (_, layer, start, end) in wires:
            cuts = {start, end}
            for _, _, other in wires:
                if other[1] == layer:
                    cuts.update(point for point in other[2:] if on_wire(point, start, end))
            for _, _, other in others:
                if other[0] == "via" and layer in (other[3][0], other[3][2]) and on_wire(other[2], start, end):
                    cuts.add(other[2])
            points = sorted(cuts)
            for first, second in zip(points, points[1:] or points):
                self.pieces.append({"kind": "wire", "layer": layer, "ends": [(layer, first), (layer, second)],
                                    "source": (index, number)})
        for index, number, shape in others:
            if shape[0] == "via":
                bottom, cut, top = shape[3]
                self.pieces.append({"kind": "via", "layer": cut, "ends": [(bottom, shape[2]), (top, shape[2])],
                                    "source": (index, number)})
            else:
                self.pieces.append({"kind": "rect", "layer": shape[1], "box": shape[2], "ends": [(shape[1], shape[2])],
                                    "source": (index, number)})
        self.neighbours = [[set() for _ in piece["ends"]] for piece in self.pieces]
        for first, piece in enumerate(self.pieces):
            for number, end in enumerate(piece["ends"]):
                for second, other in enumerate(self.pieces):
                    if second != first and self.meets(end, other):
                        self.neighbours[first][number].add(second)
        self.alive = [True] * len(self.pieces)

    @staticmethod
    def meets(end, piece):
        layer, where = end
        if piece["kind"] == "wire":
            if piece["layer"] != layer:
                return False
            start, stop = piece["ends"][0][1], piece["ends"][1][1]
            if len(where) == 4:
                return overlap(where, wire_box(start, stop))
            return on_wire(where, start, stop)
        if piece["kind"] == "via":
            if layer not in (piece["ends"][0][0], piece["ends"][1][0]):
                return False
            point = piece["ends"][0][1]
            return inside(point, where) if len(where) == 4 else where == point
        if piece["layer"] != layer:
            return False
        return overlap(where, piece["box"]) if len(where) == 4 else inside(where, piece["box"])

    def touches(self, piece, pin):
        layer, box = pin
        if piece["kind"] == "via":
            layers = (piece["ends"][0][0], piece["layer"], piece["ends"][1][0])
            return layer in layers and inside(piece["ends"][0][1], box)
        return self.meets((layer, box), piece)

    def cut(self, lost, kept, metals, cuts):
        """Remove the pieces that served only lost pins, from the pins back to a branch, a kept pin or a layer
        that the change may not alter. Returns the number of pieces removed."""
        # A piece under an upper-layer via stays with it, since the via's lower pad alone would be short of the
        # minimum area.
        fixed = {number for number, piece in enumerate(self.pieces)
                 if piece["layer"] not in (cuts if piece["kind"] == "via" else metals)}
        holding = {number for number, piece in enumerate(self.pieces) if any(self.touches(piece, pin) for pin in kept)}
        holding |= {number for number in range(len(self.pieces))
                    if any(other in fixed for others in self.neighbours[number] for other in others)}
        queue = deque(number for number, piece in enumerate(self.pieces)
                      if any(self.touches(piece, pin) for pin in lost))
        removed = 0
        while queue:
            number = queue.popleft()
            piece = self.pieces[number]
            if not self.alive[number] or number in holding:
                continue
            if piece["layer"] not in (cuts if piece["kind"] == "via" else metals):
                continue
            if piece["kind"] == "rect":
                if any(self.alive[other] and self.pieces[other]["kind"] != "rect"
                       for others in self.neighbours[number] for other in others):
                    continue
            elif sum(any(self.alive[other] and self.pieces[other]["kind"] != "rect" for other in others)
                     for others in self.neighbours[number]) > 1:
                continue
            self.alive[number] = False
            removed += 1
            queue.extend(other for others in self.neighbours[number] for other in others)
        return removed

    def metal(self, number, layer, pads, widths):
        """The rectangles that a piece draws on a metal layer."""
        piece = self.pieces[number]
        if piece["kind"] == "wire":
            if piece["layer"] != layer:
                return []
            return [wire_box(piece["ends"][0][1], piece["ends"][1][1], widths[layer] // 2)]
        if piece["kind"] == "rect":
            return [self.shapes[piece["source"][0]][piece["source"][1]][3]] if piece["layer"] == layer else []
        name = self.shapes[piece["source"][0]][piece["source"][1]][1]
        x, y = piece["ends"][0][1]
        return [(x + box[0], y + box[1], x + box[2], y + box[3]) for box in pads[name].get(layer, [])]

    def restore_small(self, lost, min_area, pads, widths):
        """Put back the cut pieces next to any metal left below its layer's minimum area, as where a lower via
        went from under a kept upper one, until none is left so or the next piece would reach a lost pin."""
        restored = 0
        while True:
            dead = {number for number, alive in enumerate(self.alive) if not alive}
            back = set()
            for layer, area in min_area.items():
                shapes = [(number, box) for number in range(len(self.pieces)) if self.alive[number]
                          for box in self.metal(number, layer, pads, widths)]
                for group in touching_groups(shapes):
                    numbers = {number for number, _ in group}
                    nearby = {other for number in numbers for others in self.neighbours[number] for other in others
                              if other in dead and any(overlap(box, mine) for box in
                                                       self.metal(other, layer, pads, widths) for _, mine in group)}
                    if nearby and union_area([box for _, box in group]) < area:
                        back |= {other for other in nearby
                                 if not any(self.touches(self.pieces[other], pin) for pin in lost)}
            if not back:
                return restored
            for number in back:
                self.alive[number] = True
            restored += len(back)

    def tips(self, kept):
        """Wire pieces with an end that meets nothing left and no kept pin: the ends of stubs."""
        return {number for number, piece in enumerate(self.pieces)
                if self.alive[number] and piece["kind"] == "wire"
                and not any(self.touches(piece, pin) for pin in kept)
                and any(not any(self.alive[other] and self.pieces[other]["kind"] != "rect" for other in others)
                        for others in self.neighbours[number])}

    def kept_statements(self):
        """The statements left, word for word where nothing of them went, else piece by piece."""
        result = []
        for index, statement in enumerate(self.statements):
            mine = [number for number, piece in enumerate(self.pieces) if piece["source"][0] == index]
            if all(self.alive[number] for number in mine):
                result.append(statement)
                continue
            taper = " TAPER" if statement.split()[1] == "TAPER" else ""
            for shape_number, shape in enumerate(self.shapes[index]):
                parts = [number for number in mine if self.pieces[number]["source"][1] == shape_number]
                if shape[0] == "wire":
                    run = []
                    for number in parts + [None]:
                        if number is not None and self.alive[number]:
                            run.append(number)
                            continue
                        if run:
                            start = self.pieces[run[0]]["ends"][0][1]
                            end = self.pieces[run[-1]]["ends"][1][1]
                            result.append(f"{shape[1]}{taper} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
                            run = []
                elif self.alive[parts[0]]:
                    if shape[0] == "via":
                        bottom = shape[3][0]
                        result.append(f"{bottom} ( {shape[2][0]} {shape[2][1]} ) {shape[1]}")
                    else:
                        x1, y1, x2, y2 = shape[3]
                        result.append(f"{shape[1]} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )")
        return result


def pin_shapes(path):
    """{net: {state: {pin: [(layer, box), ...]}}} from the pin file, state being kept, lost or gained."""
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 9 or words[1] not in ("kept", "lost", "gained"):
            raise SystemExit(f"hold_wires: pin line not understood: {line!r}")
        net, state, inst, pin, layer = words[:5]
        box = tuple(int(value) for value in words[5:])
        found.setdefault(net, {}).setdefault(state, {}).setdefault(f"{inst} {pin}", []).append((layer, box))
    return found


def head_parts(head):
    """The pins of an entry's head, as 'INSTANCE PIN', and the rest of it from its first '+'."""
    split = head.find("+")
    pins = re.findall(r"\( (\S+) (\S+) \)", head if split < 0 else head[:split])
    return [f"{inst} {pin}" for inst, pin in pins], "" if split < 0 else head[split:]


def centre(shapes):
    return (sum(box[0] + box[2] for _, box in shapes) / (2 * len(shapes)),
            sum(box[1] + box[3] for _, box in shapes) / (2 * len(shapes)))


def distance(point, box):
    return max(box[0] - point[0], 0, point[0] - box[2]) + max(box[1] - point[1], 0, point[1] - box[3])


def keep_plan(text, arguments):
    """What becomes of each changed net: routed whole, or its kept wire with the gained pins and the tap that
    joins them to it."""
    order = layer_order(arguments.tech_lef)
    metals, cuts = layer_range(arguments.layers, order)
    lowest = int(arguments.layers.split("-")[0][1:])
    routing_metals = {metal for metal in metals if int(metal[1:]) >= lowest}
    vias = via_layers(arguments.tech_lef, text)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    default_widths = {layer: round(width * units) for layer, width in layer_widths(arguments.tech_lef).items()}
    min_area, pads = lef_rules(arguments.tech_lef, units)
    pins = pin_shapes(arguments.pins)
    changed = set(Path(arguments.nets).read_text().split())
    unknown = sorted(changed - set(pins))
    if unknown:
        raise SystemExit(f"hold_wires: {len(unknown)} changed nets have no pins in {arguments.pins}, "
                         f"such as {unknown[0]}")
    plan = {}
    for entry in entries(sections(text, "NETS").group(2)):
        name = net_name(entry)
        if name not in changed:
            continue
        head, statements = routing(entry)
        net_pins = pins[name]
        if not statements:
            plan[name] = {"whole": True}
            continue
        wiring = Wiring(statements, vias)
        upper = sorted({piece["layer"] for piece in wiring.pieces if piece["layer"] not in metals | cuts})
        if len(net_pins.get("kept", {})) <= 1 and not net_pins.get("gained") and not upper:
            # a net left with one pin needs no wire: routed whole, it loses the stub and the via pads on its pin
            plan[name] = {"whole": True}
            continue
        lost = [shape for shapes in net_pins.get("lost", {}).values() for shape in shapes]
        kept_pins = [shape for shapes in net_pins.get("kept", {}).values() for shape in shapes]
        removed = wiring.cut(lost, kept_pins, metals, cuts)
        removed -= wiring.restore_small(lost, {layer: area for layer, area in min_area.items()
                                               if layer in routing_metals}, pads, default_widths)
        kept = wiring.kept_statements()
        if not kept:
            plan[name] = {"whole": True}
            continue
        gained = net_pins.get("gained", {})
        tap = None
        held = kept
        if gained:
            # The tap is the kept wire piece nearest to the gained pins, one long enough to land a via on away
            # from its ends. With no such piece left the net is routed whole, which alters only cuttable layers.
            # A stub that the cut left is worth the detour of a few microns, since the gained pin then ends it.
            points = [centre(shapes) for shapes in gained.values()]
            tips = wiring.tips(kept_pins)
            tip_bonus = 3 * units
            best = None
            for number, piece in enumerate(wiring.pieces):
                if not wiring.alive[number] or piece["kind"] != "wire" or piece["layer"] not in routing_metals:
                    continue
                start, end = piece["ends"][0][1], piece["ends"][1][1]
                if start == end:
                    continue
                short = abs(end[0] - start[0]) + abs(end[1] - start[1]) < 3 * default_widths[piece["layer"]]
                cost = (short and number not in tips, sum(distance(point, wire_box(start, end)) for point in points)
                        - (tip_bonus if number in tips else 0))
                if best is None or cost < best[0]:
                    best = (cost, number)
            if best is None:
                if upper:
                    raise SystemExit(f"hold_wires: net {name} keeps wiring on {' '.join(upper)} but no wire on "
                                     f"{arguments.layers} to tap")
                plan[name] = {"whole": True}
                continue
            piece = wiring.pieces[best[1]]
            tap = (piece["layer"], piece["ends"][0][1], piece["ends"][1][1])
            wiring.alive[best[1]] = False
            held = wiring.kept_statements()
        plan[name] = {"whole": False, "head": head, "kept": kept, "held": held, "removed": removed,
                      "gained": sorted(gained), "kept_pins": sorted(net_pins.get("kept", {})), "tap": tap,
                      "upper": upper}
    missing = sorted(changed - set(plan))
    if missing:
        raise SystemExit(f"hold_wires: {len(missing)} changed nets are not in the NETS section, such as {missing[0]}")
    tapped = sorted(name for name, step in plan.items() if not step["whole"] and step["gained"])
    for number, name in enumerate(tapped):
        plan[name]["piece"] = f"metal_piece_{number}"
    return plan


def hold_keep(arguments, text, default_widths, rule_widths):
    plan = keep_plan(text, arguments)
    nets = sections(text, "NETS")
    specials = sections(text, "SPECIALNETS")
    kept = []
    held = []
    taps = []
    for entry in entries(nets.group(2)):
        name = net_name(entry)
        if name in plan and plan[name]["whole"]:
            kept.append(entry.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip() + " ;\n")
            continue
        if name in plan:
            # The kept wire is held with the kept pins under the net's own name, the tap piece cut out of it.
            # The gained pins and an IO pin in place of that piece make a scratch net of their own.
            step = plan[name]
            _, rest = head_parts(step["head"])
            kept_pins = " ".join(f"( {pin} )" for pin in step["kept_pins"])
            routed = f"    - {name} {kept_pins} {rest}\n      + ROUTED " + "\n      NEW ".join(step["held"]) + " ;\n"
            held.append(special_entry(routed, default_widths, rule_widths))
            if step["gained"]:
                layer, start, end = step["tap"]
                x1, y1, x2, y2 = wire_box(start, end, default_widths[layer] // 2)
                x, y = (x1 + x2) // 2, (y1 + y2) // 2
                piece = step["piece"]
                taps.append(f"    - {piece} + NET {piece} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                            f"        + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} )\n"
                            f"        + FIXED ( {x} {y} ) N ;\n")
                gained = " ".join(f"( {pin} )" for pin in step["gained"])
                kept.append(f"    - {piece} ( PIN {piece} ) {gained} + USE SIGNAL ;\n")
            continue
        special = special_entry(entry, default_widths, rule_widths)
        if special is None:
            kept.append(entry)
        else:
            held.append(special)
    text = with_section(text, "SPECIALNETS", entries(specials.group(2)) + held)
    text = with_section(text, "NETS", kept)
    text = with_section(text, "PINS", entries(sections(text, "PINS").group(2)) + taps)
    Path(arguments.out).write_text(text)
    touched = [name for name, step in plan.items() if not step["whole"]]
    for name in sorted(touched):
        step = plan[name]
        print(f"hold_wires: {name} keeps {len(step['kept'])} statements, {step['removed']} pieces cut, "
              f"{len(step['gained'])} pins gained, above {arguments.layers}: {' '.join(step['upper']) or 'none'}")
    print(f"hold_wires: {len(plan) - len(touched)} changed nets routed whole, {len(touched)} keep their wire "
          f"({len(taps)} tapped, {sum(1 for name in touched if plan[name]['upper'])} with wiring above "
          f"{arguments.layers}), {len(held) - len(touched)} other nets held as special wiring")


def trimmed(statements, kept, vias):
    """The new piece less what it draws over the kept wire: the router runs along the tap, and a wire drawn twice
    is a fault of the wiring check."""
    kept_wires = [shape for statement in kept for shape in statement_shapes(statement, vias) if shape[0] == "wire"]
    kept_vias = {(shape[1], shape[2]) for statement in kept for shape in statement_shapes(statement, vias)
                 if shape[0] == "via"}
    result = []
    for statement in statements:
        shapes = statement_shapes(statement, vias)
        if len(shapes) != 1 or "TAPER" in statement.split()[:2]:
            result.append(statement)
            continue
        shape = shapes[0]
        if shape[0] == "via":
            if (shape[1], shape[2]) not in kept_vias:
                result.append(statement)
            continue
        if shape[0] != "wire":
            result.append(statement)
            continue
        _, layer, start, end = shape
        if start == end:
            result.append(statement)
            continue
        axis = 0 if start[1] == end[1] else 1
        spans = [sorted((start[axis], end[axis]))]
        for _, other_layer, other_start, other_end in kept_wires:
            if (other_layer != layer or other_start[1 - axis] != start[1 - axis]
                    or other_end[1 - axis] != start[1 - axis]):
                continue
            low, high = sorted((other_start[axis], other_end[axis]))
            spans = [part for first, last in spans
                     for part in ([first, min(last, low)], [max(first, high), last]) if part[0] < part[1]]
        for first, last in spans:
            points = [list(start), list(start)]
            points[0][axis], points[1][axis] = first, last
            result.append(f"{layer} ( {points[0][0]} {points[0][1]} ) ( {points[1][0]} {points[1][1]} )")
    return result


def min_lengths(tech_lef, units):
    """The longer side of each layer's MINSIZE in DEF units, the shortest wire that the layer takes."""
    lengths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "VIA":
            layer = None
        elif layer and len(words) >= 3 and words[0] == "MINSIZE":
            lengths[layer] = round(max(float(words[1]), float(words[2])) * units)
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return lengths


def remainder_check(wiring, gone, widths, pads, min_area, min_length):
    """Why removing the pieces GONE would leave metal short of its minimum area or a wire short of its minimum
    length, or None."""
    layers = set()
    for number in gone:
        piece = wiring.pieces[number]
        layers |= {piece["layer"]} if piece["kind"] != "via" else {layer for layer, _ in piece["ends"]}
    edge = {other for number in gone for others in wiring.neighbours[number] for other in others
            if wiring.alive[other]}
    for layer in sorted(layers & set(min_area)):
        shapes = [(number, box) for number in range(len(wiring.pieces)) if wiring.alive[number]
                  for box in wiring.metal(number, layer, pads, widths)]
        for group in touching_groups(shapes):
            if {number for number, _ in group} & edge and union_area([box for _, box in group]) < min_area[layer]:
                return f"{layer} left at the fork would be below its minimum area"

    for index, number in {wiring.pieces[number]["source"] for number in gone
                          if wiring.pieces[number]["kind"] == "wire"}:
        parts = [other for other, piece in enumerate(wiring.pieces) if piece["source"] == (index, number)]
        layer = wiring.pieces[parts[0]]["layer"]
        run = 0
        for other in parts + [None]:
            if other is not None and wiring.alive[other]:
                (_, start), (_, end) = wiring.pieces[other]["ends"]
                run += abs(end[0] - start[0]) + abs(end[1] - start[1])
                continue
            if run and run + widths[layer] < min_length.get(layer, 0):
                return f"the {layer} wire shortened to the fork would be below its minimum length"
            run = 0
    return None


def trim_remainders(statements, kept_count, vias, pads, widths, net_pins, held, min_area, min_length):
    """Cut kept wiring that hangs from the new piece's fork and leads nowhere back to that fork. The first
    KEPT_COUNT statements are the kept wire. Returns the statements, [(layer, length)] removed and
    [(layer, point, length, reason)] left."""
    removed = []
    left = {}
    while True:
        wiring = Wiring(statements, vias)
        target = None
        for number, end, layer, walked, layers, reaches, stop in loose_ends(wiring, pads, widths, net_pins, held):
            if reaches and stop != "pin":
                continue
            key = (layer, wiring.pieces[number]["ends"][end][1])
            if key in left:
                continue
            length = stub_length(wiring, walked)
            if any(wiring.pieces[other]["source"][0] >= kept_count for other in walked):
                left[key] = (length, "the stub lies on the new piece")
            elif stop == "pin":
                left[key] = (length, "the stub ends at a pin")
            elif stop is None:
                left[key] = (length, "the stub has no fork")
            else:
                target = (key, walked, length)
                break
        if target is None:
            break

        key, walked, length = target
        gone = set(walked)
        for number in walked:
            wiring.alive[number] = False
        # patches of the kept wire that only filled out the remainder go with it
        for number, piece in enumerate(wiring.pieces):
            if (piece["kind"] == "rect" and piece["source"][0] < kept_count and piece["layer"] not in held
                    and any(other in gone for others in wiring.neighbours[number] for other in others)
                    and not any(wiring.alive[other] and wiring.pieces[other]["kind"] != "rect"
                                for others in wiring.neighbours[number] for other in others)):
                wiring.alive[number] = False
                gone.add(number)
        reason = remainder_check(wiring, gone, widths, pads, min_area, min_length)
        if reason:
            left[key] = (length, reason)
            continue
        result = wiring.kept_statements()
        kept_count = len(result) - (len(statements) - kept_count)
        statements = result
        removed.append((key[0], length))
    return statements, removed, [(layer, point, length, reason) for (layer, point), (length, reason) in left.items()]


def splice_keep(arguments, text, routed):
    plan = keep_plan(text, arguments)
    vias = via_layers(arguments.tech_lef, text)
    order = layer_order(arguments.tech_lef)
    metals, cuts = layer_range(arguments.layers, order)
    held = set(order) - metals - cuts
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    default_widths = {layer: round(width * units) for layer, width in layer_widths(arguments.tech_lef).items()}
    rule_widths = rules(text, units)
    min_area, pads = lef_rules(arguments.tech_lef, units)
    pads.update(def_via_pads(text))
    min_length = min_lengths(arguments.tech_lef, units)
    pins = pin_shapes(arguments.pins)
    scratch = {step.get("piece", name): name for name, step in plan.items() if step["whole"] or step["gained"]}
    new = {scratch[net_name(entry)]: entry for entry in entries(sections(routed, "NETS").group(2))
           if net_name(entry) in scratch}
    nets = sections(text, "NETS")
    result = []
    for entry in entries(nets.group(2)):
        name = net_name(entry)
        if name not in plan:
            result.append(entry)
            continue
        step = plan[name]
        if step["whole"] or step["gained"]:
            if name not in new:
                raise SystemExit(f"hold_wires: the routed copy lacks the changed net {name}")
            if "+ ROUTED" not in new[name] and new[name].count("(") > 2:
                raise SystemExit(f"hold_wires: the changed net {name} came back unrouted")
        if step["whole"]:
            result.append(new[name])
            continue
        statements = list(step["kept"])
        if step["gained"]:
            statements += trimmed(routing(new[name])[1], step["kept"], vias)

        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", step["head"])
        widths = {**default_widths, **(rule_widths.get(rule.group(1), {}) if rule else {})}
        net_pins = [shape for state in ("kept", "gained") for shapes in pins[name].get(state, {}).values()
                    for shape in shapes]
        statements, removed, left = trim_remainders(statements, len(step["kept"]), vias, pads, widths, net_pins,
                                                    held, min_area, min_length)
        if removed:
            lengths = {}
            for layer, length in removed:
                lengths[layer] = lengths.get(layer, 0) + length
            print(f"hold_wires: {name} trimmed back to its fork: "
                  + ", ".join(f"{length / units:.3f} um of {layer}" for layer, length in sorted(lengths.items())))
        for layer, point, length, reason in left:
            where = f"{layer} ({point[0] / units:.3f}, {point[1] / units:.3f})" if len(point) == 2 else layer
            print(f"hold_wires: {name} keeps a dead end at {where}, {length / units:.3f} um of wire, since {reason}")
        result.append(step["head"] + "\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n")
    text = with_section(text, "NETS", result)
    Path(arguments.out).write_text(text)
    print(f"hold_wires: wiring of {len(plan)} changed nets spliced into {arguments.out}, "
          f"{sum(1 for step in plan.values() if not step['whole'])} of them on their kept wire")


def hold(arguments):
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    default_widths = {layer: round(width * units) for layer, width in layer_widths(arguments.tech_lef).items()}
    rule_widths = rules(text, units)
    if arguments.pins:
        hold_keep(arguments, text, default_widths, rule_widths)
        return
    changed = set(Path(arguments.nets).read_text().split())
    nets = sections(text, "NETS")
    specials = sections(text, "SPECIALNETS")
    kept = []
    held = []
    for entry in entries(nets.group(2)):
        name = net_name(entry)
        if name in changed:
            kept.append(entry.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip() + " ;\n")
            continue
        special = special_entry(entry, default_widths, rule_widths)
        if special is None:
            kept.append(entry)
        else:
            held.append(special)
    text = with_section(text, "SPECIALNETS", entries(specials.group(2)) + held)
    text = with_section(text, "NETS", kept)
    Path(arguments.out).write_text(text)
    print(f"hold_wires: {len(held)} nets held as special wiring, {len(kept)} left to route "
          f"({len(changed)} changed)")


def splice(arguments):
    text = Path(arguments.def_file).read_text()
    routed = Path(arguments.routed).read_text()
    if arguments.pins:
        splice_keep(arguments, text, routed)
        return
    changed = set(Path(arguments.nets).read_text().split())
    new = {net_name(entry): entry for entry in entries(sections(routed, "NETS").group(2)) if net_name(entry) in changed}
    missing = changed - set(new)
    if missing:
        raise SystemExit(f"hold_wires: the routed copy lacks {len(missing)} changed nets, such as {sorted(missing)[0]}")
    unrouted = sorted(name for name, entry in new.items() if "+ ROUTED" not in entry and entry.count("(") > 2)
    if unrouted:
        raise SystemExit(f"hold_wires: {len(unrouted)} changed nets came back unrouted, such as {unrouted[0]}")
    nets = sections(text, "NETS")
    result = []
    replaced = 0
    for entry in entries(nets.group(2)):
        name = net_name(entry)
        if name in new:
            result.append(new[name])
            replaced += 1
        else:
            result.append(entry)
    if replaced != len(changed):
        raise SystemExit(f"hold_wires: {replaced} of {len(changed)} changed nets found in {arguments.def_file}")
    text = with_section(text, "NETS", result)
    Path(arguments.out).write_text(text)
    print(f"hold_wires: wiring of {replaced} changed nets spliced into {arguments.out}")


def layer_counts(entry):
    counts = {}
    _, _, routing = entry.partition("+ ROUTED")
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if words:
            counts[words[0]] = counts.get(words[0], 0) + 1
            for word in words:
                if re.fullmatch(r"VIA\d+\w*|V\d\w*", word):
                    counts[word.split("_")[0]] = counts.get(word.split("_")[0], 0) + 1
    return counts


def compare(arguments):
    base = Path(arguments.base).read_text()
    final = Path(arguments.def_file).read_text()
    changed = set(Path(arguments.nets).read_text().split())
    faults = []
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if sections(base, name).group(0) != sections(final, name).group(0):
            faults.append(f"the {name} sections differ")
    base_nets = {net_name(entry): entry for entry in entries(sections(base, "NETS").group(2))}
    final_nets = {net_name(entry): entry for entry in entries(sections(final, "NETS").group(2))}
    for name in sorted((set(base_nets) | set(final_nets)) - changed):
        if base_nets.get(name) != final_nets.get(name):
            faults.append(f"net {name} differs but is not the change's")
    before = {}
    after = {}
    for name in sorted(changed):
        for counts, nets in ((before, base_nets), (after, final_nets)):
            for layer, count in layer_counts(nets.get(name, "")).items():
                counts[layer] = counts.get(layer, 0) + count
    print(f"{'layer':8s} {'base':>8s} {'change':>8s}   (wire and via statements of the change's {len(changed)} nets)")
    for layer in sorted(set(before) | set(after)):
        print(f"{layer:8s} {before.get(layer, 0):8d} {after.get(layer, 0):8d}")
    outside = len(faults)
    faults += mask_changes(arguments, base, base_nets, final_nets)
    if arguments.pins:
        faults += opens(arguments, final, final_nets, changed)
        faults += dead_ends(arguments, base, final, base_nets, final_nets, changed)
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if outside:
        print(f"compare: {outside} differences outside the change's nets")
    if faults:
        return 1
    print(f"compare: components, pins, special nets and {len(final_nets) - len(changed)} other nets equal the base's")
    return 0


def net_shapes(entry, vias):
    shapes = []
    for statement in routing(entry)[1]:
        for shape in statement_shapes(statement, vias):
            if shape[0] == "wire":
                shapes.append(("wire", shape[1], tuple(sorted((shape[2], shape[3])))))
            elif shape[0] == "via":
                shapes.append(("via", shape[1], shape[2]))
            else:
                shapes.append(("rect", shape[1], shape[3]))
    return shapes


def mask_changes(arguments, base, base_nets, final_nets):
    """Wire segments, patches and vias added and removed on every layer over all nets, and the masks that they
    change: a via changes its cut layer and the metal layers of its pads."""
    vias = via_layers(arguments.tech_lef, base)
    order = layer_order(arguments.tech_lef)
    added = {}
    removed = {}
    masks = set()
    for name in sorted(set(base_nets) | set(final_nets)):
        if base_nets.get(name) == final_nets.get(name):
            continue
        before = net_shapes(base_nets.get(name, ""), vias)
        after = net_shapes(final_nets.get(name, ""), vias)
        for shapes, others, counts in ((after, before, added), (before, after, removed)):
            remaining = list(others)
            for shape in shapes:
                if shape in remaining:
                    remaining.remove(shape)
                    continue
                layer = vias[shape[1]][1] if shape[0] == "via" else shape[1]
                counts[layer] = counts.get(layer, 0) + 1
                masks.update(vias[shape[1]] if shape[0] == "via" else [shape[1]])
    print(f"{'layer':8s} {'added':>8s} {'removed':>8s}   (wire segments, patches and vias of all nets)")
    for layer in sorted(set(added) | set(removed), key=order.index):
        print(f"{layer:8s} {added.get(layer, 0):8d} {removed.get(layer, 0):8d}")
    print(f"compare: masks changed: {' '.join(sorted(masks, key=order.index)) or 'none'}")
    held = [layer for layer in arguments.held.split(",") if layer] if arguments.held else []
    unknown = [layer for layer in held if layer not in order]
    if unknown:
        raise SystemExit(f"hold_wires: --held names no layer of the tech LEF: {' '.join(unknown)}")
    return [f"held layer {layer} changes" for layer in held if layer in masks]


def opens(arguments, final, final_nets, changed):
    """Every pin of a changed net reached by its wiring, from the pin shapes in the pin file."""
    vias = via_layers(arguments.tech_lef, final)
    pins = pin_shapes(arguments.pins)
    faults = []
    for name in sorted(changed):
        net_pins = {**pins.get(name, {}).get("kept", {}), **pins.get(name, {}).get("gained", {})}
        listed = set(head_parts(routing(final_nets.get(name, ""))[0])[0])
        if set(net_pins) != listed:
            faults.append(f"net {name} lists pins other than the pin file's")
            continue
        if len(net_pins) < 2:
            continue
        wiring = Wiring(routing(final_nets[name])[1], vias)
        groups = list(range(len(wiring.pieces) + len(net_pins)))

        def root(index):
            while groups[index] != index:
                groups[index] = groups[groups[index]]
                index = groups[index]
            return index
        for number, ends in enumerate(wiring.neighbours):
            for others in ends:
                for other in others:
                    groups[root(number)] = root(other)
        for offset, shapes in enumerate(net_pins.values()):
            for number, piece in enumerate(wiring.pieces):
                if any(wiring.touches(piece, shape) for shape in shapes):
                    groups[root(len(wiring.pieces) + offset)] = root(number)
        parts = {root(len(wiring.pieces) + offset) for offset in range(len(net_pins))}
        if len(parts) > 1:
            faults.append(f"net {name} is open: its {len(net_pins)} pins fall into {len(parts)} parts")
    print(f"compare: pins of {len(changed)} changed nets checked for opens, {len(faults)} open")
    return faults


def def_via_pads(text):
    """Each DEF via's metal by layer, from its rectangles or its via rule's cut array and enclosures."""
    pads = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if not match:
        return pads
    for entry in entries(match.group(1)):
        name = net_name(entry)
        pads[name] = {}
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            pads[name].setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
        if "+ VIARULE" not in entry:
            continue
        if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)\b", entry):
            raise SystemExit(f"hold_wires: via {name} has an origin, offset or pattern, which is not handled")
        values = {}
        for key, count in (("CUTSIZE", 2), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2), ("LAYERS", 3)):
            found = re.search(rf"\+ {key}" + r" (\S+)" * count, entry)
            if not found:
                raise SystemExit(f"hold_wires: via {name} has no {key}")
            values[key] = found.groups()
        cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
        space_x, space_y = (int(value) for value in values["CUTSPACING"])
        rows, columns = (int(value) for value in values["ROWCOL"])
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        bottom, _, top = values["LAYERS"]
        pads[name][bottom] = [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)]
        pads[name][top] = [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]
    return pads


def end_metal(wiring, number, end, pads, widths):
    """The metal at one end of a piece: a wire end's square, a via's pad on that layer, or the whole patch."""
    piece = wiring.pieces[number]
    layer, where = piece["ends"][end]
    if piece["kind"] == "rect":
        return layer, [wiring.shapes[piece["source"][0]][piece["source"][1]][3]]
    if piece["kind"] == "wire":
        half = widths[layer] // 2
        return layer, [(where[0] - half, where[1] - half, where[0] + half, where[1] + half)]
    name = wiring.shapes[piece["source"][0]][piece["source"][1]][1]
    boxes = pads.get(name, {}).get(layer)
    if not boxes:
        raise SystemExit(f"hold_wires: via {name} has no pad on {layer}")
    return layer, [(where[0] + box[0], where[1] + box[1], where[0] + box[2], where[1] + box[3]) for box in boxes]


def stub(wiring, number, end, pins, held):
    """Walk from a dead end along the wiring while it neither forks nor meets a pin. Returns the pieces walked, the
    layers that they are on, whether one is on a held layer, and where the walk stopped: 'pin', a fork as
    (layer, point), or None at a second dead end."""
    walked = [number]
    layers = []
    reaches = False
    while True:
        piece = wiring.pieces[number]
        for layer in [piece["layer"]] + [layer for layer, _ in piece["ends"]]:
            if layer not in layers:
                layers.append(layer)
            reaches = reaches or layer in held
        if any(wiring.touches(piece, pin) for pin in pins):
            return walked, layers, reaches, "pin"
        far = [index for index in range(len(piece["ends"])) if index != end]
        onward = {other for index in far for other in wiring.neighbours[number][index]
                  if wiring.pieces[other]["kind"] != "rect" and other not in walked}
        if not onward:
            return walked, layers, reaches, None
        following = onward.pop()
        entry = [index for index, others in enumerate(wiring.neighbours[following]) if number in others]
        if onward or len(entry) != 1:
            return walked, layers, reaches, piece["ends"][far[0]]
        number, end = following, entry[0]
        walked.append(number)


def loose_ends(wiring, pads, widths, net_pins, held):
    """Each end of a net's wiring that meets no other shape of it and no pin, with the stub that hangs from it:
    (piece, end, layer, walked, layers, reaches, stop) as stub() gives them."""
    metal = {}
    for number, piece in enumerate(wiring.pieces):
        if piece["kind"] == "rect":
            continue
        for layer in {layer for layer, _ in piece["ends"]}:
            metal.setdefault(layer, []).extend((number, box) for box in wiring.metal(number, layer, pads, widths))

    found = []
    for number, piece in enumerate(wiring.pieces):
        for end, others in enumerate(wiring.neighbours[number]):
            if any(wiring.pieces[other]["kind"] != "rect" for other in others):
                continue

            # metal of a shape that the piece meets at its other end does not join this one, as with a short
            # wire inside a via's pad
            layer, boxes = end_metal(wiring, number, end, pads, widths)
            behind = {number}.union(*(others for index, others in enumerate(wiring.neighbours[number])
                                      if index != end))
            if any(overlap(box, other) for box in boxes for other_number, other in metal.get(layer, [])
                   if other_number not in behind):
                continue
            if any(pin_layer == layer and overlap(box, pin) for box in boxes for pin_layer, pin in net_pins):
                continue

            found.append((number, end, layer, *stub(wiring, number, end, net_pins, held)))
    return found


def stub_length(wiring, walked):
    return sum(abs(first[0] - second[0]) + abs(first[1] - second[1])
               for (_, first), (_, second) in (wiring.pieces[other]["ends"] for other in walked
                                               if wiring.pieces[other]["kind"] == "wire"))


def dead_ends(arguments, base, final, base_nets, final_nets, changed):
    """Ends of the changed nets' wiring that meet no other shape of the net and no pin of it. One whose stub
    reaches a held layer before a fork or a pin was left by the cut and is accepted, every other is a fault. Patches
    join nothing, since they only fill out metal."""
    vias = via_layers(arguments.tech_lef, final)
    base_vias = via_layers(arguments.tech_lef, base)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", final, re.M).group(1))
    default_widths = {layer: round(width * units) for layer, width in layer_widths(arguments.tech_lef).items()}
    rule_widths = rules(final, units)
    _, pads = lef_rules(arguments.tech_lef, units)
    pads.update(def_via_pads(final))
    pins = pin_shapes(arguments.pins)
    held = {layer for layer in (arguments.held or "").split(",") if layer}

    def microns(layer, point):
        return f"{layer} ({point[0] / units:.3f}, {point[1] / units:.3f})"

    found = []
    for name in sorted(changed):
        head, statements = routing(final_nets.get(name, ""))
        if not statements:
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        widths = {**default_widths, **(rule_widths.get(rule.group(1), {}) if rule else {})}
        net_pins = [shape for state in ("kept", "gained") for shapes in pins.get(name, {}).get(state, {}).values()
                    for shape in shapes]
        # a net that shares no shape with its base was routed whole
        whole = not set(net_shapes(base_nets.get(name, ""), base_vias)) & set(net_shapes(final_nets[name], vias))
        wiring = Wiring(statements, vias)
        for number, end, layer, walked, layers, reaches, stop in loose_ends(wiring, pads, widths, net_pins, held):
            piece = wiring.pieces[number]
            length = stub_length(wiring, walked)
            if piece["kind"] == "rect":
                box = wiring.shapes[piece["source"][0]][piece["source"][1]][3]
                point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            else:
                point = piece["ends"][end][1]
            kind = "held" if reaches and stop != "pin" and not whole else "fault"
            if whole:
                why = "net routed whole"
            elif kind == "held":
                why = f"stub reaches {' '.join(sorted(held & set(layers)))}"
            else:
                why = f"stub stays on {' '.join(layers)}"
            if stop == "pin":
                ending = "a pin"
            elif stop:
                ending = f"a fork at {microns(*stop)}"
            else:
                ending = "a second dead end"
            count = f"{len(walked)} piece" + ("s" if len(walked) > 1 else "")
            found.append((kind, f"{name} {microns(layer, point)}",
                          f"{why}, {count} and {length / units:.3f} um of wire up to {ending}"))

    for kind, where, why in found:
        print(f"compare: dead end {where} {kind}: {why}")
    faults = [f"dead end {where}: {why}" for kind, where, why in found if kind == "fault"]
    print(f"compare: dead ends of {len(changed)} changed nets: {len(found) - len(faults)} held, {len(faults)} fault")
    if not faults:
        print(f"PASS dead ends: {len(found)}, each on a stub that reaches a held layer")
    return faults


def keep_options(command):
    command.add_argument("--pins", help="pin file of metal_eco.tcl: touched nets keep their base wiring")
    command.add_argument("--layers", default="M2-M4", help="routing layers of the change, M1 and the vias up to "
                         "the top one being the layers that it may alter (with --pins)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="write the scratch copy with every other net held")
    command.add_argument("def_file")
    command.add_argument("--nets", required=True, help="file of the changed nets' names")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    keep_options(command)
    command = commands.add_parser("splice", help="put the changed nets' new wiring into the patched DEF")
    command.add_argument("def_file")
    command.add_argument("--routed", required=True, help="the scratch copy once routed")
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--tech-lef", help="needed with --pins")
    keep_options(command)
    command = commands.add_parser("compare", help="check a changed layout against its base")
    command.add_argument("base")
    command.add_argument("def_file")
    command.add_argument("--nets", required=True)
    command.add_argument("--tech-lef", default=str(Path(os.environ.get("FLOW_HOME", "/nonexistent"), "platforms",
                                                       "asap7", "lef", "asap7_tech_1x_201209.lef")))
    command.add_argument("--held", help="layers that must not change, such as M5,M6,M7,M8,M9,V4,V5,V6,V7,V8")
    command.add_argument("--pins", help="pin file of metal_eco.tcl: every changed net's pins must be connected, "
                         "and its dead ends must climb to a held layer")
    arguments = parser.parse_args()
    if arguments.command == "splice" and arguments.pins and not arguments.tech_lef:
        parser.error("splice --pins needs --tech-lef")
    if arguments.command == "hold":
        hold(arguments)
    elif arguments.command == "splice":
        splice(arguments)
    else:
        return compare(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
