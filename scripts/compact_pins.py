"""Writes the pin table of pjc3_compact from pjc3's pin table, keeping each pin's edge and the order of the pins
along each edge.

pjc3's die is 170.640 x 85.320 um and the compact die 160.920 x 80.460 um, with the same 1.08 um margin, so the
bands that the pins keep shrink round the middle of the north and south edges and from the south strip up on
the west and east edges (see the specification's compact derivative). Pins on the north and south edges (M5)
keep their distance from the die's middle within the dense stretch round it, moved by a whole number of M5
tracks, and the pins beyond it are drawn in proportionally towards the middle; pins on the west and east edges
(M4) move down by the south strip's shrink, in whole M4 tracks. Every centre lands on its layer's track grid
(offset 12 nm, pitch 48 nm in database units of 1 nm), pins along an edge keep at least one track (48 nm) between centres, as pjc3's closest pair does,
and the order of the names along each edge is checked to equal pjc3's before the table is written.
"""

import argparse
import sys
from pathlib import Path

TRACK_OFFSET = 12
TRACK_PITCH = 48
MIN_PITCH = 48
DEPTH = 84
HALF_WIDTH = 12


def snap(value):
    return TRACK_OFFSET + TRACK_PITCH * round((value - TRACK_OFFSET) / TRACK_PITCH)


def read_table(path):
    pins = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8:
            raise SystemExit(f"compact_pins: {path}: unparsed line: {line}")
        name, direction, layer = fields[:3]
        x0, y0, x1, y1 = map(int, fields[3:7])
        pins.append({"name": name, "direction": direction, "layer": layer, "box": (x0, y0, x1, y1),
                     "status": fields[7]})
    return pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    width, height = die
    if x0 == 0:
        return "W"
    if x1 == width:
        return "E"
    if y0 == 0:
        return "S"
    if y1 == height:
        return "N"
    raise SystemExit(f"compact_pins: a pin at {box} is on no edge of a {width} x {height} die")


def centre_along(box, edge):
    x0, y0, x1, y1 = box
    return (y0 + y1) // 2 if edge in "WE" else (x0 + x1) // 2


def order_by_edge(pins, die):
    edges = {"W": [], "E": [], "S": [], "N": []}
    for pin in pins:
        edge = edge_of(pin["box"], die)
        edges[edge].append((centre_along(pin["box"], edge), pin["name"]))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="pjc3's pin table")
    parser.add_argument("--reference-die", type=int, nargs=2, default=(170640, 85320), metavar=("W", "H"))
    parser.add_argument("--die", type=int, nargs=2, default=(160920, 80460), metavar=("W", "H"))
    parser.add_argument("--dense", type=int, default=8000,
                        help="half width of the stretch round the middle of the north and south edges that keeps "
                             "its spacing, in nm")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    pins = read_table(arguments.reference)
    ref_width, ref_height = arguments.reference_die
    width, height = arguments.die
    # a whole number of tracks between the two dies' middles, and between their south strips' tops
    shift_x = TRACK_PITCH * round((ref_width - width) / 2 / TRACK_PITCH)
    margin = 1080
    ref_strip = margin + 0.1 * (ref_height - 2 * margin)
    strip = margin + 0.1 * (height - 2 * margin)
    shift_y = TRACK_PITCH * round((ref_strip - strip) / TRACK_PITCH)
    ref_middle = ref_width / 2
    middle = width / 2
    dense = arguments.dense
    # the outermost pins keep the distance from the die's corner that they had in pjc3
    centres = [centre_along(pin["box"], edge_of(pin["box"], arguments.reference_die)) for pin in pins
               if edge_of(pin["box"], arguments.reference_die) in "NS"]
    reach = max(abs(centre - ref_middle) for centre in centres)
    corner_gap = ref_middle - reach
    ratio = (middle - corner_gap - dense) / (reach - dense)
    if not 0 < ratio <= 1:
        raise SystemExit(f"compact_pins: no room for the outer pins (ratio {ratio:.3f})")

    placed = {"W": [], "E": [], "S": [], "N": []}
    for pin in pins:
        edge = edge_of(pin["box"], arguments.reference_die)
        centre = centre_along(pin["box"], edge)
        if edge in "NS":
            offset = centre - ref_middle
            if abs(offset) <= dense:
                new = centre - shift_x
            else:
                sign = 1 if offset > 0 else -1
                new = snap(middle + sign * (dense + (abs(offset) - dense) * ratio))
        else:
            new = centre - shift_y
        if (new - TRACK_OFFSET) % TRACK_PITCH:
            raise SystemExit(f"compact_pins: {pin['name']} lands off its track grid at {new}")
        placed[edge].append([new, pin])

    lines = []
    for edge, entries in placed.items():
        entries.sort(key=lambda entry: entry[0])
        for previous, entry in zip(entries, entries[1:]):
            if entry[0] - previous[0] < MIN_PITCH:
                entry[0] = previous[0] + MIN_PITCH
        limit = (height if edge in "WE" else width) - HALF_WIDTH
        if entries and (entries[0][0] < HALF_WIDTH or entries[-1][0] > limit):
            raise SystemExit(f"compact_pins: the {edge} edge's pins run from {entries[0][0]} to {entries[-1][0]}, "
                             f"beyond the edge")
        for centre, pin in entries:
            if edge == "W":
                box = (0, centre - HALF_WIDTH, DEPTH, centre + HALF_WIDTH)
            elif edge == "E":
                box = (width - DEPTH, centre - HALF_WIDTH, width, centre + HALF_WIDTH)
            elif edge == "S":
                box = (centre - HALF_WIDTH, 0, centre + HALF_WIDTH, DEPTH)
            else:
                box = (centre - HALF_WIDTH, height - DEPTH, centre + HALF_WIDTH, height)
            lines.append(f"{pin['name']} {pin['direction']} {pin['layer']} {' '.join(map(str, box))} {pin['status']}")

    written = read_table_lines(lines)
    if order_by_edge(written, arguments.die) != order_by_edge(pins, arguments.reference_die):
        raise SystemExit("compact_pins: the order of the pins along an edge differs from the reference's")
    header = [f"# generated by scripts/compact_pins.py from {arguments.reference} for a die of "
              f"{width} x {height} nm; do not edit",
              "# name direction layer x0 y0 x1 y1 status (database units on the die)"]
    arguments.out.write_text("\n".join(header + sorted(lines)) + "\n")
    print(f"compact_pins: {len(lines)} pins written to {arguments.out}; north and south moved by {shift_x} nm "
          f"within {dense} nm of the middle and drawn in by {ratio:.4f} beyond, west and east moved by {shift_y} nm")


def read_table_lines(lines):
    pins = []
    for line in lines:
        fields = line.split()
        pins.append({"name": fields[0], "box": tuple(map(int, fields[3:7]))})
    return pins


if __name__ == "__main__":
    sys.exit(main())
