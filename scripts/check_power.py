#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

LOADS = ("workload", "partial", "half", "idle")
# full load with FREEZE set, which only release 1.1's function has, is measured where given and has no limit
EXTRA_LOADS = ("frozen",)
# The requirements' partial load is one engine of three, which at three engines is the partial run itself, and
# two engines of three have no limit. With four engines, one (partial) is lighter and two (half) heavier than the
# requirements' case, so the limit is held on both and half bounds it.
PARTIAL_PCT = 75.0
IDLE_PCT = 15.0
# the share of pins that the activity must reach, as sign-off asks of its own power run
ANNOTATED_PCT = 95.0
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+0-9.eE]+)"


def read_report(path):
    with open(path) as source:
        text = source.read()
    figures = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s", text, re.M)
        if not match:
            raise ValueError(f"{path}: no {group} row in the power report")
        figures[group] = float(match.group(4)) * 1e3
    annotated = re.findall(r"^(saif|unannotated)\s+(\d+)\s*$", text, re.M)
    counts = dict((kind, int(count)) for kind, count in annotated)
    window = re.search(r"^window_ps (\d+)\s*$", text, re.M)
    if "saif" not in counts or "unannotated" not in counts or not window:
        raise ValueError(f"{path}: no annotation counts or window")
    figures["annotated_pct"] = 100.0 * counts["saif"] / (counts["saif"] + counts["unannotated"])
    figures["window_ns"] = int(window.group(1)) / 1000.0
    figures["macros"] = dict((master, int(count)) for master, count in re.findall(r"^macro (\S+) (\d+)\s*$", text, re.M))
    return figures


def main():
    parser = argparse.ArgumentParser(description="standard-cell power at full, partial and idle load")
    parser.add_argument("reports", nargs="+", metavar="LOAD=REPORT", help=f"one power report for each of {LOADS}, and optionally {EXTRA_LOADS}")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff", "pjc.limits.toml"))
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "pjc_pkg.sv"),
                        help="the level's package, which gives its engine count")
    arguments = parser.parse_args()

    try:
        paths = dict(entry.split("=", 1) for entry in arguments.reports)
        given = [load for load in LOADS + EXTRA_LOADS if load in paths]
        if len(paths) != len(arguments.reports) or set(paths) != set(given) or not set(LOADS) <= set(paths):
            raise ValueError(f"give exactly one report for each of {', '.join(LOADS)}, "
                             f"and at most one for {', '.join(EXTRA_LOADS)}")
        loads = {load: read_report(paths[load]) for load in given}
        with open(arguments.limits, "rb") as source:
            macro_mw = tomllib.load(source)["power"]["macro_mw"]
        with open(arguments.package) as source:
            engines = re.search(r"localparam int ENGINES = (\d+);", source.read())
        if not engines:
            raise ValueError(f"{arguments.package}: no ENGINES value")
        engines = int(engines.group(1))
        limits_pct = {"partial": PARTIAL_PCT, "idle": IDLE_PCT}
        if engines != 3:
            limits_pct["half"] = PARTIAL_PCT
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL power: {error}")
        return 1

    failures = []
    full = None
    print(f"{'load':10s} {'window ns':>10s} {'annotated':>10s} {'cells mW':>10s} {'of full':>8s} {'limit':>6s} "
          f"{'SRAM mW (estimate)':>19s} {'total mW (estimate)':>20s}")
    for load in loads:
        figures = loads[load]
        # standard cells are every group but the macros and pads
        cells = figures["Total"] - figures["Macro"] - figures["Pad"]
        full = cells if load == "workload" else full
        share = 100.0 * cells / full if full else float("nan")
        missing = sorted(set(figures["macros"]) - set(macro_mw))
        if missing:
            failures.append(f"{load}: no SRAM figure for {', '.join(missing)}")
        sram = sum(macro_mw.get(master, 0.0) * count for master, count in figures["macros"].items())
        limit = limits_pct.get(load)
        print(f"{load:10s} {figures['window_ns']:10.1f} {figures['annotated_pct']:9.2f}% {cells:10.3f} {share:7.1f}% "
              f"{f'{limit:.0f}%' if limit else '':>6s} {sram:19.1f} {cells + sram:20.1f}")
        if figures["annotated_pct"] < ANNOTATED_PCT:
            failures.append(f"{load}: activity reaches {figures['annotated_pct']:.2f}% of the pins, "
                            f"under {ANNOTATED_PCT:.0f}%")
        if limit is not None and not share <= limit:
            failures.append(f"{load}: {share:.1f}% of full load is above {limit:.0f}%")
        if cells <= 0.0:
            failures.append(f"{load}: standard-cell power {cells:.3f} mW")
    print(f"{engines} engines: the partial run enables one, the half run two")
    print("SRAM power is the specification's figure for each macro, so the totals are estimates. "
          "The limits judge standard-cell power alone.")
    for failure in failures:
        print(f"FAIL power: {failure}")
    if not failures:
        print("PASS power")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
