#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="ASAP7 cell models under every threshold voltage, for simulation")
    parser.add_argument("output", help="folder for the models")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    arguments = parser.parse_args()

    # The kit ships behavioural models for RVT alone, and the other flavours share their function.
    sources = sorted(glob.glob(os.path.join(arguments.platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    physical = os.path.join(arguments.platform, "verilog", "stdcell", "empty.v")
    if len(sources) < 5 or not os.path.exists(physical):
        print(f"cell models: expected five RVT model files and empty.v under {arguments.platform}", file=sys.stderr)
        return 1

    os.makedirs(arguments.output, exist_ok=True)
    listing = []
    for flavour in FLAVOURS:
        for source in sources + [physical]:
            with open(source) as handle:
                text = handle.read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            name = os.path.basename(source).replace("_RVT_", f"_{flavour}VT_")
            if source == physical:
                name = f"physical_{flavour}.v"
            path = os.path.join(arguments.output, name)
            with open(path, "w") as handle:
                handle.write(text)
            listing.append(path)

    with open(os.path.join(arguments.output, "cells.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in listing) + "\n")
    print(f"cell models: {len(listing)} files in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
