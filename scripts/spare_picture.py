"""Picture of a layout's spare cells: every cell of the final DEF as a grey box, the macros in blue, the spares in
red, the region cells in green and the spares that a change took in yellow; with --new-wires, the wire segments
of the change's nets that the base's DEF lacks in magenta. Run with KLayout's Python:

    $PYTHON_EXE scripts/spare_picture.py FINAL.def OUT.png --lef-folder FOLDER [--taken] [--new-wires BASE.def --nets F]

Written by scripts/spare_picture.py; the pictures in runs/ come from it.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PLATFORM_LEF = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram7_64x28.lef", "fakeregfile_32x46.lef"]


def sizes(lef_folder):
    found = {}
    for name in PLATFORM_LEF:
        macro = None
        for line in (Path(lef_folder) / name).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                found[macro] = (float(words[1]), float(words[3]))
    return found


def wire_segments(text, nets):
    """(net, (layer, start, end)) of every wire segment of the named nets' regular wiring."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise SystemExit("spare_picture: no NETS section")
    for entry in re.split(r"(?m)^(?=    - )", section.group(1)):
        words = entry.split()
        if len(words) < 2 or words[1].replace("\\", "") not in nets or "+ ROUTED" not in entry:
            continue
        name = words[1].replace("\\", "")
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry.split(";")[0])[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", statement)
            layer, last = tokens.pop(0), None
            while tokens:
                token = tokens.pop(0)
                if token == "RECT":
                    del tokens[:6]
                    continue
                if token != "(":
                    continue
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                point = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                if last is not None and point != last:
                    yield name, (layer, last, point)
                last = point


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--taken", action="store_true", help="draw the spares that a change took, as the spare table "
                                                             "counts them")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--new-wires", metavar="BASE_DEF", help="the base's final DEF, against which the change's new "
                                                                "wire segments are drawn")
    parser.add_argument("--nets", help="the change's nets, one a line, for --new-wires")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="draw only this box of the die, in um")
    arguments = parser.parse_args()
    if bool(arguments.new_wires) != bool(arguments.nets):
        parser.error("--new-wires and --nets go together")

    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    taken = set()
    if arguments.taken:
        sys.path.insert(0, str(Path(__file__).parent))
        import spare_table
        units_, die_, components, nets = spare_table.parse_def(arguments.def_file)
        rows, pins = spare_table.spares(units_, components, nets)
        for entry in spare_table.unused(rows, nets, pins).values():
            taken.update(entry["used"])
    cell_sizes = sizes(arguments.lef_folder)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    kinds = ("die", "cell", "macro", "spare", "taken", "region", "wire")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    counts = {"cell": 0, "macro": 0, "spare": 0, "taken": 0, "region": 0, "wire": 0}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        if master not in cell_sizes or master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = cell_sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        name = name.replace("\\", "")
        kind = "macro" if master.startswith("fake") else "region" if name.startswith("spare_") and "_region_" in name \
            else ("taken" if name in taken else "spare") if name.startswith("spare_") else "cell"
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        top.shapes(layers[kind]).insert(box)
        counts[kind] += 1

    if arguments.new_wires:
        changed = set(Path(arguments.nets).read_text().split())
        old_segments = set()
        for number, source in enumerate((Path(arguments.new_wires).read_text(), text)):
            for name, segment in wire_segments(source, changed):
                if number == 0:
                    old_segments.add((name, segment))
                elif (name, segment) not in old_segments:
                    (x1, y1), (x2, y2) = segment[1:]
                    half = units // 4
                    top.shapes(layers["wire"]).insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                             max(x1, x2) + half, max(y1, y2) + half))
                    counts["wire"] += 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": (0x000000, 0), "cell": (0xc8c8c8, 1), "macro": (0x3060c0, 1), "spare": (0xe02020, 1),
               "taken": (0xf0c000, 1), "region": (0x10a010, 1), "wire": (0xd000d0, 1)}
    for name in kinds:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(name)}/0@{index + 1}"
        colour, fill = colours[name]
        properties.frame_color = colour
        properties.fill_color = colour
        properties.dither_pattern = 0 if fill else 1
        properties.width = 4 if name == "region" else 2 if name in ("spare", "taken") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    if arguments.window:
        x0, y0, x1, y1 = arguments.window
        view.zoom_box(db.DBox(x0, y0, x1, y1))
        height = round(arguments.width * (y1 - y0) / (x1 - x0))
    else:
        view.zoom_fit()
        height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"spare_picture: {counts['cell']} cells, {counts['macro']} macros, {counts['spare']} spares, "
          f"{counts['taken']} taken, {counts['region']} region cells, {counts['wire']} new wire segments, "
          f"written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
