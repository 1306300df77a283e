#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from check_floorplan import Def, Library, core_box

SLVT_LIMIT_PCT = 25.0
TARGET_UTILIZATION_PCT = 63.0
UTILIZATION_TOLERANCE_PCT = 1.0


def physical_masters(platform):
    # fill, decap and tap cells, which carry no logic
    masters = {}
    for path in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        with open(path) as source:
            for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", source.read(), re.S | re.M):
                kind = re.search(r"^\s*CLASS CORE (SPACER|WELLTAP)\b", match.group(2), re.M)
                if kind:
                    masters[match.group(1)] = kind.group(1)
    if not masters:
        raise ValueError(f"no fill or tap cells in the LEF files under {platform}/lef")
    return masters


def read_layout(path, library):
    layout = Def(path)
    unknown = sorted({part["master"] for part in layout.components.values()} - set(library.sizes))
    if unknown:
        raise ValueError(f"{path}: masters without a LEF view: {' '.join(unknown[:10])}")
    return layout


def check_slvt(arguments, library, physical):
    layout = read_layout(arguments.layout, library)
    counted = [part["master"] for part in layout.components.values()
               if part["master"] not in library.blocks and part["master"] not in physical]
    slvt = [master for master in counted if master.endswith("_SL")]
    if not counted:
        raise ValueError(f"{arguments.layout}: no standard cells")
    share = 100.0 * len(slvt) / len(counted)
    left_out = len(layout.components) - len(counted)
    print(f"{arguments.layout}: {len(slvt)} SLVT of {len(counted)} standard cells, {share:.2f}% "
          f"(limit {SLVT_LIMIT_PCT:.0f}%); {left_out} macros, taps, fill and decap cells not counted")
    kinds = {}
    for master in slvt:
        kind = re.sub(r"x\w*_ASAP7_75t_SL$", "", master)
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:8]:
        print(f"  {kind:12s} {count:6d}")
    if share > SLVT_LIMIT_PCT:
        print(f"FAIL slvt: {share:.2f}% is above {SLVT_LIMIT_PCT:.0f}%")
        return 1
    print("PASS slvt")
    return 0


def utilization(path, library, physical):
    layout = read_layout(path, library)
    x0, y0, x1, y1 = core_box(layout, library)
    core = layout.um(x1 - x0) * layout.um(y1 - y0)
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for part in layout.components.values():
        master = part["master"]
        if master in library.blocks:
            areas["macros"] += library.area(master)
        elif physical.get(master) == "WELLTAP":
            areas["taps"] += library.area(master)
        elif master not in physical:
            areas["cells"] += library.area(master)
    share = 100.0 * sum(areas.values()) / core
    print(f"{path}: {share:.2f}% of a {core:.1f} um2 core (cells {areas['cells']:.1f}, taps {areas['taps']:.1f}, "
          f"macros {areas['macros']:.1f} um2; fill and decap not counted)")
    return share


def check_utilization(arguments, library, physical):
    share = utilization(arguments.floorplan, library, physical)
    for path in arguments.later:
        utilization(path, library, physical)
    # a drop-in keeps the outline of the level that it replaces, so its own netlist starts above the target
    if arguments.held_max is not None:
        if share > arguments.held_max:
            print(f"FAIL utilization: floorplan {share:.2f}% in the held outline is above {arguments.held_max:.0f}%")
            return 1
        print(f"PASS utilization: floorplan {share:.2f}% in the held outline, at most {arguments.held_max:.0f}%")
        return 0
    if abs(share - TARGET_UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        print(f"FAIL utilization: floorplan {share:.2f}% is not within {UTILIZATION_TOLERANCE_PCT:.0f} point of "
              f"{TARGET_UTILIZATION_PCT:.0f}%")
        return 1
    print(f"PASS utilization: floorplan within {UTILIZATION_TOLERANCE_PCT:.0f} point of {TARGET_UTILIZATION_PCT:.0f}%"
          f"{', later stages for information' if arguments.later else ''}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="threshold-voltage share and utilization of a pjc layout")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    commands = parser.add_subparsers(dest="command", required=True)
    slvt = commands.add_parser("slvt", help="share of SLVT cells in a DEF")
    slvt.add_argument("layout")
    share = commands.add_parser("utilization", help="floorplan utilization, later stages for information")
    share.add_argument("floorplan")
    share.add_argument("later", nargs="*")
    share.add_argument("--held-max", type=float, metavar="PCT",
                       help="for an outline held from another level: the most that the floorplan may fill")
    arguments = parser.parse_args()

    try:
        library = Library(arguments.platform)
        physical = physical_masters(arguments.platform)
        if arguments.command == "slvt":
            return check_slvt(arguments, library, physical)
        return check_utilization(arguments, library, physical)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL {arguments.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
