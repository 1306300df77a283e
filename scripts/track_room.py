"""Free routing tracks of one layer in a column of a routed layout, band by band.

For a metal-only change whose one long net runs north-south, the room that it needs is a track of the vertical
layer that stays free along its column. This reads a routed DEF (tracks, regular and special wiring, vias, and
the macros, whose whole box counts as blocked), and for the column from --x-from to --x-to um prints, for each
band given, the tracks in the column, the share of their length that wiring takes, and the tracks that no shape
touches over the whole band; then the tracks that stay free over the span that the net needs (--span), and the fewest pieces of free
track, joined by jogs on the layers across, that cross it. A track is taken where a shape of the layer covers its
centre line within half the layer's width. It fails when the layer has no tracks, the DEF holds a statement that
it does not read, or the span cannot be crossed.
Written for the change's plan; run by make pjc3_compact_predoff-track-room.
"""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    raise SystemExit(f"track_room: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def lef_vias(tech_lef, layer, units):
    """Rectangles on LAYER of the tech LEF's fixed vias, in DEF units about the via's origin."""
    found = {}
    via = None
    on_layer = False
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via, on_layer = words[1], False
            found[via] = []
        elif via and words[:1] == ["LAYER"]:
            on_layer = words[1].rstrip(";") == layer
        elif via and on_layer and words[:1] == ["RECT"]:
            found[via].append(tuple(round(float(value) * units) for value in words[1:5]))
        elif via and words[:2] == ["END", via]:
            via = None
    return found


def def_vias(text, layer, top_layer_of_rule):
    """Rectangles on LAYER of the DEF's own vias: those drawn as RECTs and those generated from a via rule."""
    found = {}
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if not match:
        return found
    for entry in re.split(r"(?m)^\s*- ", match.group(1)):
        words = entry.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        name = words[0]
        rects = []
        if "RECT" in words:
            for index, word in enumerate(words):
                if word == "RECT" and words[index + 1] == layer:
                    rects.append(tuple(int(value) for value in words[index + 2:index + 6]))
        elif "VIARULE" in words:
            index = words.index("LAYERS")
            bottom, cut, top = words[index + 1:index + 4]
            if layer in (bottom, top):
                size = [int(value) for value in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
                spacing = [int(value) for value in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
                enclosure = [int(value) for value in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
                rows, columns = (int(value) for value in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
                width = columns * size[0] + (columns - 1) * spacing[0]
                height = rows * size[1] + (rows - 1) * spacing[1]
                ex, ey = enclosure[:2] if layer == bottom else enclosure[2:]
                rects.append((-width // 2 - ex, -height // 2 - ey, width // 2 + ex, height // 2 + ey))
        else:
            fail(f"via {name} is neither drawn nor generated")
        found[name] = rects
    return found


def wiring(text, layer, width, vias):
    """Boxes on LAYER of every routed statement in NETS and SPECIALNETS."""
    boxes = []
    for name in ("NETS", "SPECIALNETS"):
        body = section(text, name)
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", body):
            statement = re.sub(r"\+ (?:SHAPE|MASK) \S+", " ", statement.split(";")[0])
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            if not tokens or tokens[0] not in layers_seen:
                continue
            current = tokens.pop(0)
            special = name == "SPECIALNETS" and tokens and tokens[0].isdigit()
            wide = int(tokens.pop(0)) if special else width
            while tokens and tokens[0] in ("TAPER", "TAPERRULE") or (tokens and tokens[0] == "STYLE"):
                tokens.pop(0)
                if tokens and tokens[0] not in ("(",):
                    tokens.pop(0)
            last = None
            while tokens:
                token = tokens.pop(0)
                if token == "(":
                    values = []
                    while tokens and tokens[0] != ")":
                        values.append(tokens.pop(0))
                    if not tokens:
                        fail(f"unterminated point in {statement.strip()[:80]}")
                    tokens.pop(0)
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else None
                    if last is not None and current == layer:
                        (x1, y1), (x2, y2) = sorted([last, (x, y)])
                        half = wide // 2
                        end = half if not special else 0
                        boxes.append((x1 - half if x1 == x2 else x1 - end, y1 - end if x1 == x2 else y1 - half,
                                      x2 + half if x1 == x2 else x2 + end, y2 + end if x1 == x2 else y2 + half))
                    last = (x, y)
                elif token == "RECT":
                    values = [tokens.pop(0) for _ in range(6)]
                    if current == layer:
                        dx1, dy1, dx2, dy2 = (int(value) for value in values[1:5])
                        boxes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                elif token in ("MASK", "VIRTUAL"):
                    fail(f"{token} is not read: {statement.strip()[:80]}")
                elif token in ("DO", "BY", "STEP"):
                    fail(f"via arrays are not read: {statement.strip()[:80]}")
                else:
                    if token not in vias:
                        fail(f"via {token} is unknown")
                    for dx1, dy1, dx2, dy2 in vias[token]:
                        boxes.append((last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
    return boxes


layers_seen = set()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer", default="M3")
    parser.add_argument("--x-from", type=float, required=True)
    parser.add_argument("--x-to", type=float, required=True)
    parser.add_argument("--band", action="append", default=[], help="NAME:Y_FROM:Y_TO in um")
    parser.add_argument("--span", required=True, help="Y_FROM:Y_TO in um that the net needs")
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    tech = Path(arguments.tech_lef).read_text()
    layers_seen.update(re.findall(r"^LAYER (\S+)", tech, re.M))
    match = re.search(rf"^LAYER {arguments.layer}\b.*?^\s*WIDTH ([\d.]+)", tech, re.M | re.S)
    if not match:
        fail(f"no width of {arguments.layer} in {arguments.tech_lef}")
    width = round(float(match.group(1)) * units)
    tracks = []
    for start, count, step in re.findall(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {arguments.layer} ;", text, re.M):
        tracks += [int(start) + index * int(step) for index in range(int(count))]
    x0, x1 = round(arguments.x_from * units), round(arguments.x_to * units)
    tracks = sorted(set(x for x in tracks if x0 <= x <= x1))
    if not tracks:
        fail(f"no vertical {arguments.layer} tracks between {arguments.x_from} and {arguments.x_to} um")

    vias = lef_vias(arguments.tech_lef, arguments.layer, units)
    vias.update(def_vias(text, arguments.layer, None))
    boxes = [box for box in wiring(text, arguments.layer, width, vias) if box[2] > x0 - width and box[0] < x1 + width]

    # macros block the whole of their box
    macros = []
    lef_folder = Path(arguments.tech_lef).parent
    sizes = {}
    for lef in lef_folder.glob("fake*.lef"):
        for name, w, h in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read_text(), re.M | re.S):
            sizes[name] = (round(float(w) * units), round(float(h) * units))
    for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (fake\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)",
                                                 section(text, "COMPONENTS"), re.M):
        if master not in sizes:
            fail(f"no size for macro {master}")
        w, h = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
        box = (int(x), int(y), int(x) + w, int(y) + h)
        if box[2] > x0 and box[0] < x1:
            macros.append(name)
            boxes.append(box)

    taken = {x: [] for x in tracks}
    half = width // 2
    for bx1, by1, bx2, by2 in boxes:
        for x in tracks:
            if bx1 < x + half and bx2 > x - half:
                taken[x].append((by1, by2))

    def covered(x, y_from, y_to):
        spans = sorted((max(a, y_from), min(b, y_to)) for a, b in taken[x] if b > y_from and a < y_to)
        length, reach = 0, y_from
        for a, b in spans:
            if b > reach:
                length += b - max(a, reach)
                reach = b
        return length

    print(f"# free {arguments.layer} tracks in x {arguments.x_from} to {arguments.x_to} um of {arguments.def_file}, "
          f"written by scripts/track_room.py")
    if macros:
        print(f"macros in the column (whole box blocked): {', '.join(macros)}")
    print(f"{'band':8s} {'from_um':>8s} {'to_um':>8s} {'tracks':>7s} {'used':>7s} {'free':>6s}")
    for band in arguments.band:
        name, y_from, y_to = band.split(":")
        a, b = round(float(y_from) * units), round(float(y_to) * units)
        used = sum(covered(x, a, b) for x in tracks) / (len(tracks) * (b - a))
        free = sum(1 for x in tracks if covered(x, a, b) == 0)
        print(f"{name:8s} {float(y_from):8.3f} {float(y_to):8.3f} {len(tracks):7d} {100 * used:6.1f}% {free:6d}")
    y_from, y_to = (round(float(value) * units) for value in arguments.span.split(":"))
    free = [x for x in tracks if covered(x, y_from, y_to) == 0]
    print(f"span {y_from / units:.3f} to {y_to / units:.3f} um: {len(free)} of {len(tracks)} tracks free over the "
          "whole span")

    # Otherwise the net takes pieces of free track joined by short jogs on the layers across: from the south end,
    # each piece is the free run that reaches furthest north from where the last one ended.
    def free_reach(x, y):
        reach = None
        for a, b in sorted(taken[x]):
            if a <= y < b:
                return None
            if a > y:
                reach = a if reach is None else min(reach, a)
        return y_to if reach is None else min(reach, y_to)

    y, pieces = y_from, []
    while y < y_to:
        reaches = [(free_reach(x, y), x) for x in tracks]
        reaches = [(reach, x) for reach, x in reaches if reach is not None and reach > y]
        if not reaches:
            fail(f"no track is free at y = {y / units:.3f} um")
        reach, x = max(reaches)
        pieces.append((x, y, reach))
        y = reach
    print(f"crossing the span takes {len(pieces)} pieces of free track: " +
          ", ".join(f"x {x / units:.3f} from {a / units:.2f} to {b / units:.2f}" for x, a, b in pieces))
    return 0


if __name__ == "__main__":
    sys.exit(main())
