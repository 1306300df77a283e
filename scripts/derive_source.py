"""Turns a copy of release 1.1's sources into the sources of a derivative level.

The copy holds the project's RTL, bench, model, cases and design description with the freeze patch applied. The
derivative sets ENGINES in the package copy, names the top module after its level and makes the benches
instantiate that module. A speed grade also sets the core clock's period in the design description, which the
bench and the sign-off runs take. Each edit must match exactly once, so that a change of the sources that it no longer
fits stops the build instead of leaving the copy half derived. The cases are generated afterwards by the copy's
own model, which reads the copy's package.
"""

import argparse
import json
import re
from pathlib import Path


def edit(path, pattern, replacement):
    text = path.read_text()
    new, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        raise SystemExit(f"derive_source: {path}: '{pattern}' matched {count} times, not once")
    path.write_text(new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("copy", type=Path, help="folder of the copy")
    parser.add_argument("--level", required=True, help="level name, which the top module takes")
    parser.add_argument("--engines", type=int, required=True, help="resonator engines (1 to 4)")
    parser.add_argument("--bench-run", action="append", default=[], metavar="OLD=NEW",
                        help="a bench run of the design description (+test=NAME) that the derivative replaces")
    parser.add_argument("--period-ns", type=float,
                        help="period of the core clock clk, for a speed grade (default: the description's)")
    arguments = parser.parse_args()
    if not 1 <= arguments.engines <= 4:
        raise SystemExit("derive_source: ENGINES must be 1 to 4")
    if not re.fullmatch(r"[a-z][a-z0-9_]*", arguments.level):
        raise SystemExit(f"derive_source: {arguments.level} is not a module name")

    copy = arguments.copy
    edit(copy / "rtl" / "pjc_pkg.sv", r"(localparam int ENGINES = )\d+;", rf"\g<1>{arguments.engines};")
    edit(copy / "rtl" / "pjc.sv", r"^module pjc\b", f"module {arguments.level}")
    edit(copy / "tb" / "pjc_tb.sv", r"^(\s*)pjc dut \(\.\*\);", rf"\g<1>{arguments.level} dut (.*);")
    edit(copy / "tb" / "netlist" / "pjc_ports.svh", r"^pjc dut \(\.\*\);", f"{arguments.level} dut (.*);")

    path = copy / "design.json"
    design = json.loads(path.read_text())
    if design.get("top") != "pjc":
        raise SystemExit(f"derive_source: {path}: top is {design.get('top')}, not pjc")
    design["top"] = arguments.level
    runs = design["bench"]["plusargs"]
    for change in arguments.bench_run:
        old, _, new = change.partition("=+")
        new = "+" + new
        if runs.count(old) != 1 or new in runs:
            raise SystemExit(f"derive_source: {path}: cannot replace bench run {old} with {new}")
        runs[runs.index(old)] = new
    if arguments.period_ns is not None:
        if not 0.1 <= arguments.period_ns <= 10.0:
            raise SystemExit(f"derive_source: a core period of {arguments.period_ns} ns is out of range")
        clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
        if len(clocks) != 1:
            raise SystemExit(f"derive_source: {path}: {len(clocks)} clocks named clk, not one")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = arguments.period_ns
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"derive_source: {copy} is level {arguments.level} with {arguments.engines} engines, "
          f"{len(runs)} bench runs, clk at {design['clocks'][0]['period_ns']} ns")


if __name__ == "__main__":
    main()
