"""Figures of each level for the README's results table, from a release run's build folder: sign-off's verdict,
slacks, die, cells, power and static drop per rail (report.json of each level), and the own power check's
standard-cell power at full load with idle and the partial loads as shares of it (the power reports).

For a level at four engines the partial loads are one and two engines of four, which bound the requirements' one
of three; at three engines the partial load is one of three. Fails on a missing report, field or rail.
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_power import read_report  # noqa: E402

# level, sign-off folder, power check folder (under the build folder), engines
LEVELS = (
    ("pjc", "signoff/pjc", "checks/power", 4),
    ("pjc-freeze", "signoff/pjc-freeze", "checks_freeze/power", 4),
    ("pjc3", "signoff/pjc3", "pjc3/checks/power", 3),
    ("pjc3_56g", "signoff/pjc3_56g", "pjc3_56g/checks/power", 3),
    ("pjc3_lp", "signoff/pjc3_lp", "pjc3_lp/checks/power", 3),
    ("pjc3_spare", "signoff/pjc3_spare", "pjc3_spare/checks/power", 3),
    ("pjc3_predoff", "signoff/pjc3_predoff", "pjc3_predoff/checks/power", 3),
    ("pjc3_compact", "signoff/pjc3_compact", "pjc3_compact/checks/power", 3),
    ("pjc3_compact_predoff", "signoff/pjc3_compact_predoff", "pjc3_compact_predoff/checks/power", 3),
)


def cells_mw(path):
    figures = read_report(path)
    return figures["Total"] - figures["Macro"] - figures["Pad"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="the release run's build folder")
    arguments = parser.parse_args()
    print("level | verdict | setup_ss_ps | hold_ps | die_um2 | cells | full_mw | idle | partial | ir_vdd | ir_vss | power_mw")
    for level, signoff, power, engines in LEVELS:
        path = os.path.join(arguments.build, signoff, "report.json")
        with open(path) as source:
            report = json.load(source)
        figures = report["figures"]
        passed = sum(1 for check in report["checks"].values() if check["status"] == "pass")
        rails = {}
        for item in report["checks"]["ir"]["items"]:
            rails[item["name"].split("/", 1)[1]] = item["text"].split(" %")[0]
        if set(rails) != {"VDD", "VSS"}:
            raise SystemExit(f"results_rows: {path}: rails {sorted(rails)}, not VDD and VSS")
        loads = {load: cells_mw(os.path.join(arguments.build, power, f"{load}.rpt"))
                 for load in ("workload", "partial", "half", "idle")}
        full = loads["workload"]
        partial = (f"{100 * loads['partial'] / full:.1f}%" if engines == 3 else
                   f"{100 * loads['partial'] / full:.1f}% (one of four) to {100 * loads['half'] / full:.1f}% (two of four)")
        hold = {corner: min(value for key, value in figures.items()
                            if key.startswith("hold_slack_") and key.endswith(f"_{corner}_ns"))
                for corner in ("SS", "FF")}
        print(f"{level} | {report['verdict']} {passed} | {1e3 * figures['setup_slack_ns']:+.1f} | "
              f"{1e3 * hold['SS']:+.1f}, {1e3 * hold['FF']:+.1f} | {figures['die_area_um2']:.1f} | "
              f"{figures['placed_cells']} | "
              f"{full:.2f} | {100 * loads['idle'] / full:.1f}% | {partial} | {float(rails['VDD']):.2f}% | "
              f"{float(rails['VSS']):.2f}% | {figures['power_mw']:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
