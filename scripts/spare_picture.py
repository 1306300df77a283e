"""Picture of a layout's spare cells: every cell of the final DEF as a grey box, the macros in blue, the spares in
red and the spares that a change took in yellow. Run with KLayout's Python:

    $PYTHON_EXE scripts/spare_picture.py FINAL.def OUT.png --lef-folder FOLDER [--taken]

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef-folder", required=True)
    parser.add_argument("--taken", action="store_true", help="draw the spares that a change took, as the spare table "
                                                             "counts them")
    parser.add_argument("--width", type=int, default=1000)
    arguments = parser.parse_args()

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
    kinds = ("die", "cell", "macro", "spare", "taken", "region")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(kinds)}
    top.shapes(layers["die"]).insert(db.Box(*die))
    counts = {"cell": 0, "macro": 0, "spare": 0, "taken": 0, "region": 0}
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

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    colours = {"die": (0x000000, 0), "cell": (0xc8c8c8, 1), "macro": (0x3060c0, 1), "spare": (0xe02020, 1),
               "taken": (0xf0c000, 1), "region": (0x10a010, 1)}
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
    view.zoom_fit()
    height = round(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.out, arguments.width, height)
    print(f"spare_picture: {counts['cell']} cells, {counts['macro']} macros, {counts['spare']} spares, "
          f"{counts['taken']} taken, {counts['region']} region cells, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
