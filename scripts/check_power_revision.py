#!/usr/bin/env python3
import argparse
import os
import sys

from check_power import read_report

LOADS = ("workload", "frozen", "partial", "half", "idle")
NAMES = {"workload": "full", "frozen": "frozen full", "partial": "one of three", "half": "two of three", "idle": "idle"}
# targets, in percent: of the power revision against pjc3, of the spare-cell base against the power revision, and
# of a metal-only change against its base
FULL_OF_REFERENCE_FULL = 90.0
FROZEN_OF_REFERENCE_FULL = 85.0
IDLE_OF_FULL = 15.0
PARTIAL_OF_FULL = 75.0
SPARE_OF_REFERENCE = 101.0
CHANGE_OF_REFERENCE = (99.0, 101.0)
METAL_OF_REFERENCE = 101.0


def cells_mw(path):
    figures = read_report(path)
    return figures["Total"] - figures["Macro"] - figures["Pad"], figures


def main():
    parser = argparse.ArgumentParser(description="standard-cell power of a revision against the macro it replaces")
    parser.add_argument("--revision", required=True, help="folder of the revision's power reports (LOAD.rpt)")
    parser.add_argument("--reference", required=True, help="folder of the replaced macro's power reports")
    parser.add_argument("--targets", choices=("revision", "spare", "change", "metal"), default="revision",
                        help="the power revision's targets (default), the spare-cell base's, a metal-only change's "
                             "at full load, or a metal revision's at full load, frozen full load, one of three and "
                             "idle, each against the same load of its base")
    parser.add_argument("--pending", action="append", default=[],
                        choices=("full", "frozen", "frozen_reference", "idle", "partial", "idle_reference",
                                 "partial_reference"),
                        help="a target that stays open after its attempts: it is still judged and printed, and a miss "
                             "of it alone ends as OPEN")
    parser.add_argument("--beside", metavar="FOLDER",
                        help="a third level's power reports from the same run, printed beside and not judged")
    arguments = parser.parse_args()

    try:
        revision = {}
        reference = {}
        beside = {}
        if arguments.beside:
            for load in LOADS:
                beside[load], _ = cells_mw(os.path.join(arguments.beside, f"{load}.rpt"))
        for load in LOADS:
            revision[load], revision_figures = cells_mw(os.path.join(arguments.revision, f"{load}.rpt"))
            reference[load], reference_figures = cells_mw(os.path.join(arguments.reference, f"{load}.rpt"))
            if revision_figures["window_ns"] != reference_figures["window_ns"]:
                raise ValueError(f"{load}: windows of {revision_figures['window_ns']} ns and "
                                 f"{reference_figures['window_ns']} ns differ")
            for name, figures in (("revision", revision_figures), ("reference", reference_figures)):
                if figures["annotated_pct"] < 95.0:
                    raise ValueError(f"{load}: activity of the {name} reaches {figures['annotated_pct']:.2f}% of the pins")
        if min(revision.values()) <= 0.0 or min(reference.values()) <= 0.0:
            raise ValueError("a load has no standard-cell power")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL power revision: {error}")
        return 1

    full = revision["workload"]
    reference_full = reference["workload"]
    print(f"{'load':14s} {'revision mW':>12s} {'reference mW':>13s} {'of reference':>13s} {'of ref. full':>13s} "
          f"{'of own full':>12s}" + (f" {'beside mW':>10s} {'of beside':>10s}" if beside else ""))
    for load in LOADS:
        print(f"{NAMES[load]:14s} {revision[load]:12.3f} {reference[load]:13.3f} "
              f"{100.0 * revision[load] / reference[load]:12.1f}% {100.0 * revision[load] / reference_full:12.1f}% "
              f"{100.0 * revision[load] / full:11.1f}%"
              + (f" {beside[load]:10.3f} {100.0 * revision[load] / beside[load]:9.1f}%" if beside else ""))
    if beside:
        print(f"beside: {arguments.beside}")

    checks = {
        "revision": [
            ("full", f"full load at most {FULL_OF_REFERENCE_FULL:.0f}% of the reference's full load",
             100.0 * full / reference_full, FULL_OF_REFERENCE_FULL),
            ("frozen", f"frozen full load at most {FROZEN_OF_REFERENCE_FULL:.0f}% of the reference's full load",
             100.0 * revision["frozen"] / reference_full, FROZEN_OF_REFERENCE_FULL),
            ("frozen_reference", "frozen full load below the reference's frozen full load",
             100.0 * revision["frozen"] / reference["frozen"], None),
        ],
        "spare": [
            ("full", f"full load at most {SPARE_OF_REFERENCE - 100.0:.0f}% above the reference's full load",
             100.0 * full / reference_full, SPARE_OF_REFERENCE),
            ("frozen", f"frozen full load at most {SPARE_OF_REFERENCE - 100.0:.0f}% above the reference's frozen "
                       f"full load", 100.0 * revision["frozen"] / reference["frozen"], SPARE_OF_REFERENCE),
        ],
        "change": [
            ("full", f"full load within {CHANGE_OF_REFERENCE[1] - 100.0:.0f}% of the reference's full load",
             100.0 * full / reference_full, CHANGE_OF_REFERENCE),
        ],
        "metal": [
            (name, f"{NAMES[load]} at most {METAL_OF_REFERENCE - 100.0:.0f}% above the reference's "
                   f"({revision[load] - reference[load]:+.4f} mW)",
             100.0 * revision[load] / reference[load], METAL_OF_REFERENCE)
            for name, load in (("full", "workload"), ("frozen", "frozen"), ("partial_reference", "partial"),
                               ("idle_reference", "idle"))
        ],
    }[arguments.targets] + [
        ("idle", f"idle at most {IDLE_OF_FULL:.0f}% of the revision's full load", 100.0 * revision["idle"] / full,
         IDLE_OF_FULL),
        ("partial", f"one engine of three at most {PARTIAL_OF_FULL:.0f}% of the revision's full load",
         100.0 * revision["partial"] / full, PARTIAL_OF_FULL),
    ]
    failures = 0
    missed_pending = 0
    for name, text, value, limit in checks:
        if limit is None:
            met = value < 100.0
        elif isinstance(limit, tuple):
            met = limit[0] <= value <= limit[1]
        else:
            met = value <= limit
        if name in arguments.pending:
            missed_pending += not met
            verdict = "PASS (listed as pending)" if met else "OPEN (pending)"
        else:
            failures += not met
            verdict = "PASS" if met else "FAIL"
        print(f"{verdict} {text}: {value:.{2 if arguments.targets == 'metal' else 1}f}%")
    if failures:
        return 1
    if missed_pending:
        print(f"power targets OPEN: {missed_pending} missed, each listed as pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
