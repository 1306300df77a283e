#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(SCRIPTS)
sys.path.insert(0, SCRIPTS)
import compare_lib  # noqa: E402
import spare_table  # noqa: E402
from check_arrival import CLOCK_LINE, GROUP_LINE, HEADER, SOURCE, SPREAD_LINE, TITLE  # noqa: E402
from check_power import ANNOTATED_PCT, read_report  # noqa: E402

CORNERS = ("SS", "FF")
CLOCKS = ("clk", "hclk")
GROUP_NAMES = {"registers": "other registers", "port registers": "port registers", "clock gates": "clock gates",
               "SRAM clock pins": "SRAM clock pins"}
LIBERTY_TOP = 5


class Level:
    def __init__(self, name, folder, checks, top, engines, reference=None, power_reference=None, base=None,
                 spares=False, dropin=False, clock_tree=True):
        self.name = name
        self.folder = folder
        self.checks = checks
        self.top = top
        self.engines = engines
        self.reference = reference
        self.power_reference = power_reference
        self.base = base
        self.spares = spares
        self.dropin = dropin
        self.clock_tree = clock_tree
        self.limits = "pjc" if folder in ("pjc", "freeze") else name


# The freeze ECO keeps release 1.0's trees and the flow writes no clock-tree report for it, so its arrival is
# sign-off's alone. A metal revision keeps its base's chains and is compared with its base.
LEVELS = (
    Level("pjc", "pjc", "checks", "pjc", 4),
    Level("pjc-freeze", "freeze", "checks_freeze", "pjc", 4, reference="pjc", power_reference="pjc",
          clock_tree=False),
    Level("pjc3", "pjc3", "pjc3/checks", "pjc3", 3),
    Level("pjc3_56g", "pjc3_56g", "pjc3_56g/checks", "pjc3_56g", 3, reference="pjc3", power_reference="pjc3",
          dropin=True),
    Level("pjc3_lp", "pjc3_lp", "pjc3_lp/checks", "pjc3", 3, reference="pjc3", power_reference="pjc3", dropin=True),
    Level("pjc3_spare", "pjc3_spare", "pjc3_spare/checks", "pjc3", 3, reference="pjc3", power_reference="pjc3_lp",
          spares=True, dropin=True),
    Level("pjc3_predoff", "pjc3_predoff", "pjc3_predoff/checks", "pjc3", 3, reference="pjc3_spare",
          power_reference="pjc3_spare", base="pjc3_spare", dropin=True),
    Level("pjc3_compact", "pjc3_compact", "pjc3_compact/checks", "pjc3_compact", 3, reference="pjc3",
          power_reference="pjc3_lp", spares=True),
    Level("pjc3_compact_predoff", "pjc3_compact_predoff", "pjc3_compact_predoff/checks", "pjc3_compact", 3,
          reference="pjc3_compact", power_reference="pjc3_compact", base="pjc3_compact", dropin=True),
)
BY_NAME = {level.name: level for level in LEVELS}


class FigureError(Exception):
    pass


def read_lines(path):
    with open(path) as source:
        return source.read().splitlines()


def parse_clock_tree(path, folder):
    lines = read_lines(path)
    if not lines or not TITLE.match(lines[0]):
        raise FigureError(f"{path}: not a clock-tree report")
    sources = {}
    clocks = {}
    clock = None
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or HEADER.fullmatch(line):
            continue
        source = SOURCE.fullmatch(line)
        clock_line = CLOCK_LINE.fullmatch(line)
        group = GROUP_LINE.fullmatch(line)
        spread = SPREAD_LINE.fullmatch(line)
        if source and source.group(1) == source.group(2):
            sources[source.group(1)] = line
        elif clock_line:
            clock = clock_line.group(1)
            clocks[clock] = {"pins": int(clock_line.group(2)), "groups": {}, "spread": None,
                             "mean": {"SS": float(clock_line.group(3)), "FF": float(clock_line.group(4))}}
        elif group and clock:
            values = [float(value) for value in group.groups()[3:]]
            clocks[clock]["groups"][group.group(1)] = {"pins": int(group.group(2)), "SS": values[:4],
                                                       "FF": values[4:]}
        elif spread and clock:
            clocks[clock]["spread"] = {"SS": float(spread.group(1)), "FF": float(spread.group(2))}
        else:
            raise FigureError(f"{path}:{number}: unparsed line '{line}'")

    for corner in CORNERS:
        if corner not in sources:
            raise FigureError(f"{path}: no {corner} source line")
        if not sources[corner].endswith(f"/{folder}/final.odb"):
            raise FigureError(f"{path}: the {corner} figures are not of {folder}'s final database: {sources[corner]}")
    for name in CLOCKS:
        if name not in clocks:
            raise FigureError(f"{path}: no clock {name}")
        for group in ("registers", "port registers"):
            if group not in clocks[name]["groups"]:
                raise FigureError(f"{path}: no {group} group of {name}")
        if clocks[name]["spread"] is None:
            raise FigureError(f"{path}: no port-register spread line of {name}")
    return clocks


def parse_final_report(path):
    patterns = {
        "timing": re.compile(r"(func|capture|shift)_(SS|FF) +worst setup +-?[\d.]+ ps, total +-?[\d.]+ ps, "
                             r"worst hold +-?[\d.]+ ps"),
        "cells": re.compile(r"cells (\d+) \(no taps, fill or macros\), SLVT (\d+) \([\d.]+%\), hold buffers (\d+)"),
        "area": re.compile(r"cell area ([\d.]+) um2, taps [\d.]+ um2, macros [\d.]+ um2, core ([\d.]+) um2, "
                           r"utilization ([\d.]+)%"),
        "unread": re.compile(r"input ports that no logic reads: .*"),
        "count": re.compile(r"[a-z][a-z ]+: \d+"),
    }
    found = {}
    for number, line in enumerate(read_lines(path), 1):
        for kind, pattern in patterns.items():
            match = pattern.fullmatch(line)
            if match:
                found[kind] = match
                break
        else:
            raise FigureError(f"{path}:{number}: unparsed line '{line}'")
    for kind in ("cells", "area"):
        if kind not in found:
            raise FigureError(f"{path}: no {kind} line")
    cells, slvt, hold = (int(value) for value in found["cells"].groups())
    if cells <= 0:
        raise FigureError(f"{path}: {cells} cells")
    return {"cells": cells, "slvt": slvt, "hold_buffers": hold, "utilization": float(found["area"].group(3))}


def parse_chains(path):
    lines = read_lines(path)
    if not lines or not re.fullmatch(r"chain\s+clock\s+length\s+parity\s+first\s+last\s*", lines[0]):
        raise FigureError(f"{path}: no chain table header")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        match = re.fullmatch(r"(\d+)\s+(clk|hclk)\s+(\d+)\s+([01])\s+\S+\s+\S+\s*", line)
        if not match:
            raise FigureError(f"{path}:{number}: unparsed line '{line}'")
        chain, clock, length, parity = int(match.group(1)), match.group(2), int(match.group(3)), int(match.group(4))
        if length <= 0 or parity != length % 2:
            raise FigureError(f"{path}:{number}: chain {chain} has parity {parity} at length {length}, "
                              f"but every stage inverts")
        chains[chain] = (clock, length, parity)
    if sorted(chains) != list(range(len(chains))) or not chains:
        raise FigureError(f"{path}: chains {sorted(chains)} are not numbered from 0 without a gap")
    return chains


def check_shift_log(path, chains):
    lines = read_lines(path)
    shifted = {}
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"chain +(\d+) on (\w+): +(\d+) stages, parity ([01]), +\d+ bits compared, match", line)
        if match:
            shifted[int(match.group(1))] = (match.group(2), int(match.group(3)), int(match.group(4)))
        elif line != "SCAN SHIFT PASS" or number != len(lines):
            raise FigureError(f"{path}:{number}: unparsed line '{line}'")
    if not lines or lines[-1] != "SCAN SHIFT PASS":
        raise FigureError(f"{path}: the shift check did not pass")
    if shifted != chains:
        raise FigureError(f"{path}: the chains shifted differ from the chain table")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_figure(report, key, path):
    if key not in report["figures"]:
        raise FigureError(f"{path}: no figure {key}")
    return report["figures"][key]


def read_signoff(path, definition):
    with open(path) as source:
        report = json.load(source)
    for key in ("verdict", "release", "figures", "checks", "inputs"):
        if key not in report:
            raise FigureError(f"{path}: no {key}")

    # the report must be of this build's layout, not of another run's
    folder = os.path.basename(os.path.dirname(definition))
    inputs = [key for key in report["inputs"] if key == f"{folder}/final.def" or key.endswith(f"/{folder}/final.def")]
    if len(inputs) != 1:
        raise FigureError(f"{path}: names no single {folder}/final.def among its inputs")
    if report["inputs"][inputs[0]] != sha256(definition):
        raise FigureError(f"{path}: sign-off read another {folder}/final.def than {definition}")

    signoff = {"verdict": report["verdict"], "release": report["release"], "checks": report["checks"]}
    signoff["setup"] = signoff_figure(report, "setup_slack_ns", path) * 1e3
    for corner in CORNERS:
        holds = [value for key, value in report["figures"].items()
                 if key.startswith("hold_slack_") and key.endswith(f"_{corner}_ns")]
        if not holds:
            raise FigureError(f"{path}: no hold slack at {corner}")
        signoff[f"hold_{corner}"] = min(holds) * 1e3
        for clock in CLOCKS:
            signoff[f"arrival_{clock}_{corner}"] = signoff_figure(report, f"clock_arrival_{clock}_func_{corner}_ns",
                                                                  path) * 1e3
    signoff["power"] = signoff_figure(report, "power_mw", path)
    signoff["drc_violations"] = signoff_figure(report, "drc_violations", path)

    rails = {}
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        drop = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at ", item["text"])
        if not match or not drop:
            raise FigureError(f"{path}: unparsed IR drop item {item}")
        rails[match.group(1)] = (float(drop.group(1)), float(drop.group(2)))
    if sorted(rails) != ["VDD", "VSS"]:
        raise FigureError(f"{path}: IR drop on rails {sorted(rails)}, not VDD and VSS")
    signoff["ir"] = rails

    notes = " ".join(report["checks"].get("drc", {}).get("notes", []))
    windows = re.search(r"the deck ran on (\d+) of the die's (\d+) windows", notes)
    markers = re.search(r"(\d+) markers lie in (\d+) rules that stock blocks break too", notes)
    if not windows or not markers:
        raise FigureError(f"{path}: no DRC sample or stock marker note")
    signoff["drc"] = [int(value) for value in windows.groups() + markers.groups()]
    return signoff


def verdict_text(signoff):
    statuses = {}
    for name, check in signoff["checks"].items():
        statuses.setdefault(check["status"], []).append(name)
    parts = [f"SIGNOFF {signoff['verdict']}: {len(statuses.pop('pass', []))} passed"]
    for status in sorted(statuses, key=lambda status: status == "n/a"):
        names = []
        for name in statuses[status]:
            misses = [f"{item['name']} {item['text'].split('; see ')[0]}"
                      for item in signoff["checks"][name]["items"] if item["status"] != "pass"]
            names.append(f"{name} ({'; '.join(misses)})" if misses and status != "n/a" else name)
        label = "not applicable" if status == "n/a" else status
        parts.append(f"{label}: {', '.join(names)}")
    release = "release bars run" if signoff["release"] else "release bars not run"
    return re.sub(r"([\\`*|])", r"\\\1", f"{'; '.join(parts)}; {release}")


def liberty_tables(path):
    try:
        return compare_lib.tables(path)
    except SystemExit as error:
        raise FigureError(str(error))


def minimum_period(tables, clock, path):
    values = tables.get((clock, clock, "minimum_period", "rise_constraint", 0))
    if not values or len(values) != 1:
        raise FigureError(f"{path}: no minimum period of {clock}")
    return values[0]


def liberty_changes(reference, revision):
    shared = set(reference) & set(revision)
    sized = sum(1 for key in shared if len(reference[key]) != len(revision[key]))
    changes = []
    for key in shared:
        if len(reference[key]) != len(revision[key]):
            continue
        before, after = max(zip(reference[key], revision[key]), key=lambda pair: abs(pair[1] - pair[0]))
        if after != before:
            changes.append((abs(after - before), key, before, after))
    changes.sort(key=lambda change: (-change[0], str(change[1])))
    return len(shared), len(changes) + sized, len(set(reference) ^ set(revision)), changes[:LIBERTY_TOP]


def spare_counts(definition, base):
    units, _, components, nets = spare_table.parse_def(definition)
    rows, pins = spare_table.spares(units, components, nets)
    clusters = spare_table.unused(rows, nets, pins)
    spares = [row for row in rows if "_region_" not in row["cell"]]
    counts = {"spares": sum(entry["spares"] for entry in clusters.values()),
              "left": sum(entry["unused"] for entry in clusters.values()),
              "flops": sum(1 for row in spares if row["master"].startswith("SDF")),
              "region_cells": len(rows) - len(spares),
              "region_gates": sum(1 for row in rows if row["cell"].endswith("_region_gate"))}
    if counts["spares"] != len(spares) or counts["spares"] <= 0:
        raise FigureError(f"{definition}: {len(spares)} spare cells, {counts['spares']} counted by cluster")
    if not base and counts["left"] != counts["spares"]:
        raise FigureError(f"{definition}: {counts['spares'] - counts['left']} spares of a base are taken")
    return counts


def metal_compare(base_definition, definition, nets):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "hold_wires.py"), "compare", base_definition,
                             definition, "--nets", nets], capture_output=True, text=True)
    masks = re.search(r"^compare: masks changed: (.+)$", result.stdout, re.M)
    others = re.search(r"^compare: components, pins, special nets and (\d+) other nets equal the base's$",
                       result.stdout, re.M)
    if result.returncode != 0 or not masks or not others:
        raise FigureError(f"hold_wires.py compare {base_definition} {definition} exited with {result.returncode}: "
                          f"{(result.stdout + result.stderr).strip()[-400:]}")
    return masks.group(1).split(), int(others.group(1))


def dropin_result(build, level):
    status = os.path.join(build, "release_status")
    if not os.path.exists(os.path.join(status, "dropin.done")):
        raise FigureError(f"{status}: the release's drop-in line did not finish (no dropin.done)")
    failed = os.path.join(status, "dropin.failed")
    steps = read_lines(failed) if os.path.exists(failed) else []
    return "failed" if f"make {level.name}-dropin" in steps else "passed"


def read_level(build, level):
    folder = os.path.join(build, level.folder)
    definition = os.path.join(folder, "final.def")
    figures = {"level": level}
    figures["final"] = parse_final_report(os.path.join(folder, "reports", "final.rpt"))
    figures["signoff"] = read_signoff(os.path.join(build, "signoff", level.name, "report.json"), definition)
    if level.clock_tree:
        figures["tree"] = parse_clock_tree(os.path.join(folder, "reports", "clock_tree.rpt"), level.folder)

    chains_folder = os.path.join(build, BY_NAME[level.base].folder) if level.base else folder
    figures["chains"] = parse_chains(os.path.join(chains_folder, "scan_chains.txt"))
    check_shift_log(os.path.join(build, level.checks, "scan_shift.log"), figures["chains"])

    limits = os.path.join(ROOT, "signoff", f"{level.limits}.limits.toml")
    with open(limits, "rb") as source:
        macro_mw = tomllib.load(source)["power"]["macro_mw"]
    loads = ("workload", "partial", "half", "idle") if level.name == "pjc" else \
        ("workload", "frozen", "partial", "half", "idle")
    figures["power"] = {}
    for load in loads:
        path = os.path.join(build, level.checks, "power", f"{load}.rpt")
        try:
            report = read_report(path)
        except ValueError as error:
            raise FigureError(str(error))
        cells = report["Total"] - report["Macro"] - report["Pad"]
        if cells <= 0.0 or report["window_ns"] <= 0.0:
            raise FigureError(f"{path}: standard-cell power {cells} mW over {report['window_ns']} ns")
        if report["annotated_pct"] < ANNOTATED_PCT:
            raise FigureError(f"{path}: activity reaches {report['annotated_pct']:.2f}% of the pins only")
        if not report["macros"]:
            raise FigureError(f"{path}: no macro count lines")
        missing = sorted(set(report["macros"]) - set(macro_mw))
        if missing:
            raise FigureError(f"{limits}: no SRAM figure for {', '.join(missing)}")
        sram = sum(macro_mw[master] * count for master, count in report["macros"].items())
        figures["power"][load] = {"cells": cells, "window": report["window_ns"], "sram": sram}

    figures["liberty"] = {corner: liberty_tables(os.path.join(folder, "views", f"{level.top}_{corner}.lib"))
                          for corner in CORNERS}
    if level.name == "pjc-freeze":
        patch = os.path.join(folder, "reports", "freeze_patch.rpt")
        added = [line for line in read_lines(patch) if re.fullmatch(r"registers added: \d+", line)]
        if len(added) != 1:
            raise FigureError(f"{patch}: no single 'registers added' line")
        figures["added"] = int(added[0].split(": ")[1])
    if level.spares or level.base:
        figures["spares"] = spare_counts(definition, level.base)
    if level.base:
        base_folder = os.path.join(build, BY_NAME[level.base].folder)
        nets = os.path.join(folder, "metal_nets.txt")
        figures["nets"] = len([line for line in read_lines(nets) if line.strip()])
        if figures["nets"] == 0:
            raise FigureError(f"{nets}: no net")
        figures["masks"], figures["other_nets"] = metal_compare(os.path.join(base_folder, "final.def"), definition,
                                                                nets)
    if level.dropin:
        figures["dropin"] = dropin_result(build, level)
    return figures


def ps(value):
    return f"{value:.1f} ps"


def signed_ps(value):
    return f"{value:+.1f} ps"


def mw(value):
    return f"{value:.2f} mW"


def share(value, whole):
    return f"{100.0 * value / whole:.1f}%"


def chain_numbers(numbers):
    runs = []
    for number in sorted(numbers):
        if runs and number == runs[-1][-1] + 1:
            runs[-1].append(number)
        else:
            runs.append([number])
    words = []
    for run in runs:
        words += [f"{run[0]} to {run[-1]}"] if len(run) > 2 else [str(number) for number in run]
    return ", ".join(words)


def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def block(level, kind, lines):
    return [f".. figures {level.name} {kind}", ""] + lines + [f".. end of figures {level.name} {kind}", ""]


def level_name(level):
    return f"``{level.name}``"


def layout_block(figures, run):
    level = figures["level"]
    final = figures["final"]
    signoff = figures["signoff"]
    slvt = f"{final['slvt']:,} of {final['cells']:,} ({100.0 * final['slvt'] / final['cells']:.2f}%)"
    windows, die_windows, markers, rules = signoff["drc"]
    rows = [
        ["sign-off verdict", verdict_text(signoff)],
        ["worst setup slack, SS", signed_ps(signoff["setup"])],
        ["worst hold slack, SS and FF", f"{signed_ps(signoff['hold_SS'])}, {signed_ps(signoff['hold_FF'])}"],
        ["standard cells (no taps, fill or macros)", f"{final['cells']:,}"],
        ["SLVT cells", slvt],
        ["hold buffers", f"{final['hold_buffers']:,}"],
        ["utilization of the core", f"{final['utilization']:.1f}%"],
    ]
    rows += [[f"static IR drop, {rail}", f"{pct:.2f}% ({mv:.2f} mV)"] for rail, (pct, mv) in signoff["ir"].items()]
    rows += [
        ["sign-off power at TT, whole workload run, with the SRAM figures (estimate)", mw(signoff["power"])],
        ["deck DRC", f"{signoff['drc_violations']} violations on {windows} of the die's {die_windows} windows; "
                     f"{markers:,} markers in {rules} rules that stock blocks break too, not judged"],
    ]
    for clock in CLOCKS:
        periods = [minimum_period(figures["liberty"][corner], clock, f"{level.top}_{corner}.lib")
                   for corner in CORNERS]
        rows.append([f"minimum period of ``{clock}`` in the Liberty views, SS and FF",
                     f"{ps(periods[0])}, {ps(periods[1])}"])
    if "added" in figures:
        rows.append(["registers added by the ECO", str(figures["added"])])
    if "spares" in figures:
        spares = figures["spares"]
        if level.base:
            rows.append([f"spares of ``{level.base}`` taken by the change",
                         f"{spares['spares'] - spares['left']} of {spares['spares']:,}"])
        else:
            rows.append(["spare cells (spare flip-flops among them)", f"{spares['spares']:,} ({spares['flops']})"])
            if spares["region_gates"]:
                rows.append(["spare regions (region cells)", f"{spares['region_gates']} ({spares['region_cells']})"])
    if level.base:
        rows += [
            ["nets of the change", str(figures["nets"])],
            [f"masks changed from ``{level.base}``'s", " ".join(figures["masks"])],
            [f"other nets equal to ``{level.base}``'s", f"{figures['other_nets']:,}"],
            [f"scan shift on the routed netlist with ``{level.base}``'s chains", "passed"],
        ]
    if "dropin" in figures:
        rows.append([f"drop-in check (``make {level.name}-dropin``)", figures["dropin"]])
    lines = table(f"Layout and sign-off figures of {level_name(level)}, run {run}", ["Figure", "Value"], rows)
    return block(level, "layout", lines)


def arrival_block(figures, run, all_figures):
    level = figures["level"]
    signoff = figures["signoff"]
    reference = all_figures[level.reference] if level.reference else None
    lines = []
    if "tree" in figures:
        rows = []
        for clock in CLOCKS:
            for group, values in figures["tree"][clock]["groups"].items():
                row = [f"``{clock}``", GROUP_NAMES[group], f"{values['pins']:,}"]
                for corner in CORNERS:
                    low, mean, high, skew = values[corner]
                    row += [f"{low:.1f} / {mean:.1f} / {high:.1f} ps", ps(skew)]
                rows.append(row)
        lines += table(f"Clock tree of {level_name(level)} by group, extracted wires, mission mode, run {run}",
                       ["Clock", "Group", "Pins", "SS min / mean / max", "Skew, SS", "FF min / mean / max",
                        "Skew, FF"], rows)

    rows = []
    for clock in CLOCKS:
        tree = figures.get("tree", {}).get(clock)
        if tree:
            rows += [
                [f"``{clock}``", "mean arrival, all registers", ps(tree["mean"]["SS"]), ps(tree["mean"]["FF"])],
                [f"``{clock}``", "mean arrival, port registers",
                 *(ps(tree["groups"]["port registers"][corner][1]) for corner in CORNERS)],
                [f"``{clock}``", "port registers, largest distance from the mean of all registers",
                 *(ps(tree["spread"][corner]) for corner in CORNERS)],
            ]
            if reference and "tree" in reference:
                other = reference["tree"][clock]
                rows += [
                    [f"``{clock}``", f"mean arrival, all registers, from ``{level.reference}``'s",
                     *(signed_ps(tree["mean"][corner] - other["mean"][corner]) for corner in CORNERS)],
                    [f"``{clock}``", f"mean arrival, port registers, from ``{level.reference}``'s",
                     *(signed_ps(tree["groups"]["port registers"][corner][1]
                                 - other["groups"]["port registers"][corner][1]) for corner in CORNERS)],
                ]
        rows.append([f"``{clock}``", "sign-off's mean arrival",
                     *(ps(signoff[f"arrival_{clock}_{corner}"]) for corner in CORNERS)])
        if reference:
            rows.append([f"``{clock}``", f"sign-off's mean arrival, from ``{level.reference}``'s",
                         *(signed_ps(signoff[f"arrival_{clock}_{corner}"]
                                     - reference["signoff"][f"arrival_{clock}_{corner}"]) for corner in CORNERS)])
    lines += table(f"Clock balance of {level_name(level)}, run {run}", ["Clock", "Figure", "SS", "FF"], rows)
    return block(level, "arrival", lines)


def chains_block(figures, run):
    level = figures["level"]
    groups = {}
    for chain, key in figures["chains"].items():
        groups.setdefault(key, []).append(chain)
    rows = [[chain_numbers(chains), f"``{clock}``", str(length), "odd" if parity else "even"]
            for (clock, length, parity), chains in sorted(groups.items(), key=lambda item: (CLOCKS.index(item[0][0]),
                                                                                          item[0][1]))]
    lines = table(f"Scan chains of {level_name(level)}, shifted through the routed netlist, run {run}",
                  ["Chains", "Clock", "Length", "Parity"], rows)
    return block(level, "chains", lines)


def power_block(figures, run, all_figures):
    level = figures["level"]
    power = figures["power"]
    engines = {3: "three", 4: "four"}[level.engines]
    names = {"workload": "full load (``workload``)", "frozen": "full load with FREEZE set (``frozen``)",
             "partial": f"one engine of {engines} (``partial``)", "half": f"two engines of {engines} (``half``)",
             "idle": "idle (``idle``)"}
    reference = all_figures[level.power_reference]["power"] if level.power_reference else None
    header = ["Load", "Window", "Standard cells", "Of full load"]
    if reference:
        header += [f"Of ``{level.power_reference}``'s same load", f"Of ``{level.power_reference}``'s full load"]
    header.append("With the SRAM figures (estimate)")
    rows = []
    for load, figure in power.items():
        row = [names[load], f"{figure['window']:,.1f} ns", mw(figure["cells"]),
               share(figure["cells"], power["workload"]["cells"])]
        if reference:
            if load in reference:
                row.append(share(figure["cells"], reference[load]["cells"]))
            elif load == "frozen" and level.power_reference == "pjc":
                row.append("none, ``pjc`` has no FREEZE")
            else:
                raise FigureError(f"{level.power_reference} has no {load} load beside {level.name}'s")
            row.append(share(figure["cells"], reference["workload"]["cells"]))
        row.append(f"{figure['cells'] + figure['sram']:.1f} mW")
        rows.append(row)
    lines = table(f"Standard-cell power of {level_name(level)} at TT by load, run {run}", header, rows)
    return block(level, "power", lines)


def liberty_block(figures, run, all_figures):
    level = figures["level"]
    base = all_figures[level.base]
    rows = []
    summary = []
    for corner in CORNERS:
        shared, changed, alone, largest = liberty_changes(base["liberty"][corner], figures["liberty"][corner])
        summary.append(f"{changed:,} of {shared:,} tables at {corner} differ, {alone} arcs are in one view only")
        for difference, (pin, related, kind, kind_table, _), before, after in largest:
            rows.append([corner, f"``{pin}``", f"``{related}``" if related else "", f"{kind}, {kind_table}",
                         f"{before:.1f} ps", f"{after:.1f} ps", signed_ps(after - before)])
    lines = [f"{'; '.join(summary)}.", ""]
    lines += table(f"Largest changes of {level_name(level)}'s Liberty tables from ``{level.base}``'s, run {run}",
                   ["Corner", "Pin", "Related pin", "Arc and table", f"``{level.base}``", "Revision", "Change"], rows)
    return block(level, "liberty", lines)


def document(build, run, commit, all_figures):
    lines = [
        f".. generated by scripts/integration_figures.py from run {run} (commit {commit}, build folder {build}); "
        f"edit the script, not this file",
        "",
        "Ventspils-PJC integration figures",
        "=================================",
        "",
        f"These are the measured figures of every level's delivered layout, all from run {run} (commit {commit}) "
        f"and its build folder. Clock arrival comes from the clock-tree reports (extracted wires, one corner a "
        f"session), power from the own power check at TT over each case's window, the chain tables from the chain "
        f"files that the shift check ran through the routed netlist, cells and utilization from the layout's final "
        f"report, and slacks, IR drop, DRC and the verdict from sign-off's report, which is checked to be of the "
        f"same final DEF. The integration notes take each table into the level's section.",
        "",
    ]
    for level in LEVELS:
        figures = all_figures[level.name]
        title = level_name(level)
        lines += [title, "-" * len(title), ""]
        lines += layout_block(figures, run)
        lines += arrival_block(figures, run, all_figures)
        if not level.base:
            lines += chains_block(figures, run)
        lines += power_block(figures, run, all_figures)
        if level.base:
            lines += liberty_block(figures, run, all_figures)
    return "\n".join(lines).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="integration figures of every level from one build folder")
    parser.add_argument("--build", required=True, help="the release run's build folder")
    parser.add_argument("--run", required=True, help="the run's name, such as R21")
    parser.add_argument("--commit", required=True, help="the commit that the run built")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "integration_figures.rst"))
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"R\d+", arguments.run):
            raise FigureError(f"run name '{arguments.run}' is not R and a number")
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            raise FigureError(f"commit '{arguments.commit}' is not a hash")
        if not os.path.isdir(arguments.build):
            raise FigureError(f"{arguments.build} is not a folder")
        all_figures = {level.name: read_level(arguments.build, level) for level in LEVELS}
        text = document(arguments.build, arguments.run, arguments.commit, all_figures)
    except FigureError as error:
        print(f"integration_figures: {error}", file=sys.stderr)
        return 1
    except OSError as error:
        print(f"integration_figures: cannot read {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    except (KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"integration_figures: {type(error).__name__}: {error}", file=sys.stderr)
        return 1

    # written whole or not at all, so a failed run leaves the last good file
    with open(arguments.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    print(f"integration_figures: {len(LEVELS)} levels of run {arguments.run} from {arguments.build} written to "
          f"{arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
