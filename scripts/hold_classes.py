#!/usr/bin/env python3
"""Hold endpoints and hold buffers by class, from the output of scripts/hold_paths.tcl.

Classes: SRAM data, address and enable pins; scan shift (a flip-flop's scan input); crossings
(launch and capture clock differ, or the end is a synchronizer's first stage); port registers
(a path from an input port or to an output port); register to register (the rest, by mode).

  hold_classes.py --paths FOLDER [--buffers FOLDER] [--out FILE]

--paths names the folder of the database before hold repair; --buffers that of a repaired
database, whose hold buffers are counted by the class of the pins that their chain reaches.
Every scene report must be there and parse, every path must classify, and each figure is
computed from what was read: anything else stops the script with an error.
"""
import argparse
import collections
import json
import pathlib
import re
import statistics
import sys

SCENES = [f"{mode}_{corner}" for mode in ("func", "capture", "shift") for corner in ("SS", "FF")]
CLASSES = ["sram_data", "sram_address", "sram_enable", "scan_shift", "crossing", "port",
           "reg2reg_func", "reg2reg_capture", "reg2reg_shift"]
SRAM_PINS = {
    "sram_data": re.compile(r"^(wd_in|wdata_in|wmask_in)(\[\d+\])?$"),
    "sram_address": re.compile(r"^(addr_in|raddr_in|waddr_in)(\[\d+\])?$"),
    "sram_enable": re.compile(r"^(ce_in|we_in|ren_in|wen_in)$"),
}
SRAM_INSTANCE = re.compile(r"\.(u_ram|u_rf)$")
SYNC_FIRST = re.compile(r"first_stage")


def fail(message):
    print(f"hold_classes: {message}", file=sys.stderr)
    sys.exit(1)


def split_pin(pin):
    if "/" not in pin:
        return None, pin
    instance, _, name = pin.rpartition("/")
    return instance, name


def pin_class(end, start=None, mode=None, launch_clock=None, capture_clock=None):
    """The class of a hold path by its end pin (and start, where known)."""
    instance, name = split_pin(end)
    if instance is not None and SRAM_INSTANCE.search(instance):
        for cls, pattern in SRAM_PINS.items():
            if pattern.match(name):
                return cls
        fail(f"SRAM pin of no known class: {end}")
    if instance is None:
        return "port"
    if start is not None and split_pin(start)[0] is None:
        return "port"
    if launch_clock is not None and capture_clock is not None and launch_clock != capture_clock:
        return "crossing"
    if SYNC_FIRST.search(instance):
        return "crossing"
    if name == "SI":
        return "scan_shift"
    if mode is None:
        return None
    return f"reg2reg_{mode}"


def clock_arrival(check, key):
    points = check.get(key)
    if not points:
        return None
    return points[-1]["arrival"] * 1e12


def read_paths(folder):
    rows = []
    for scene in SCENES:
        path = folder / f"{scene}.json"
        if not path.is_file():
            fail(f"missing scene report {path}")
        text = path.read_text()
        start = text.find("{")
        if start < 0:
            fail(f"no JSON in {path}")
        try:
            data = json.loads(text[start:])
        except json.JSONDecodeError as error:
            fail(f"unparsed {path}: {error}")
        if "checks" not in data:
            fail(f"no checks list in {path}")
        mode, corner = scene.rsplit("_", 1)
        for check in data["checks"]:
            if check.get("path_type") != "min":
                fail(f"not a hold path in {path}: {check.get('endpoint')}")
            cls = pin_class(check["endpoint"], check["startpoint"], mode,
                            check.get("source_clock"), check.get("target_clock"))
            rows.append({
                "scene": scene, "mode": mode, "corner": corner, "class": cls,
                "start": check["startpoint"], "end": check["endpoint"],
                "slack": check["slack"] * 1e12,
                "launch": clock_arrival(check, "source_clock_path"),
                "capture": clock_arrival(check, "target_clock_path"),
            })
    return rows


def spread(values):
    values = [v for v in values if v is not None]
    if not values:
        return "-"
    return f"{min(values):.0f} / {statistics.mean(values):.0f} / {max(values):.0f}"


def paths_table(rows, margin):
    lines = ["Hold endpoints at or below the repair margin before repair, by class and scene",
             f"(slack <= {margin:g} ps; arrivals at the clock pins in ps, min / mean / max; a port's launch is its input delay's clock)",
             "",
             f"{'class':<16} {'scene':<11} {'ends':>6} {'<0 ps':>6} {'worst':>8}  {'launch clock':>17}  {'capture clock':>17}"]
    for cls in CLASSES:
        for scene in SCENES:
            group = [r for r in rows if r["class"] == cls and r["scene"] == scene]
            if not group:
                continue
            lines.append(f"{cls:<16} {scene:<11} {len(group):>6} {sum(r['slack'] < 0 for r in group):>6} "
                         f"{min(r['slack'] for r in group):>8.1f}  {spread(r['launch'] for r in group):>17}  "
                         f"{spread(r['capture'] for r in group):>17}")
    ends = collections.defaultdict(set)
    for r in rows:
        ends[r["class"]].add(r["end"])
    lines.append("")
    lines.append("distinct endpoints by class (any scene): " +
                 ", ".join(f"{cls} {len(ends[cls])}" for cls in CLASSES if ends[cls]))
    return lines


def buffers_table(folder, end_class):
    path = folder / "hold_buffers.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["buffer", "cell", "source", "sinks"]:
        fail(f"unexpected header in {path}")
    counts = collections.Counter()
    later = collections.Counter()
    cells = collections.defaultdict(collections.Counter)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[3].strip():
            fail(f"{path}:{number}: unparsed line")
        buffer, cell, source, sinks = (field.replace("\\[", "[").replace("\\]", "]") for field in fields)
        sinks = [sink for sink in sinks.split() if sink != "none"]
        # the endpoints that were under the margin before repair decide; else the kind of pin reached
        found = collections.Counter(end_class[sink] for sink in sinks if sink in end_class)
        if found:
            cls = found.most_common(1)[0][0]
        else:
            kinds = collections.Counter()
            for sink in sinks:
                kind = pin_class(sink, source or None)
                kinds[kind if kind else "reg2reg_func"] += 1
            cls = kinds.most_common(1)[0][0] if kinds else "unattributed"
            later[cls] += 1
        counts[cls] += 1
        cells[cls][cell] += 1
    total = sum(counts.values())
    out = [f"Hold buffers by the class of the endpoints that they delay ({total} buffers). An endpoint that was",
           "under the margin before repair decides the class; the last column counts buffers that reach none",
           "such (their paths lost slack later, in routing), classed by the kind of pin that they reach.", "",
           f"{'class':<16} {'buffers':>7} {'later':>6}  cells"]
    for cls in CLASSES + ["unattributed"]:
        if counts[cls]:
            kinds = ", ".join(f"{n} {c}" for c, n in sorted(cells[cls].items()))
            out.append(f"{cls:<16} {counts[cls]:>7} {later[cls]:>6}  {kinds}")
    out.append(f"{'total':<16} {total:>7} {sum(later.values()):>6}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--paths", required=True, type=pathlib.Path)
    parser.add_argument("--buffers", type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()
    summary = args.paths / "summary.txt"
    if not summary.is_file():
        fail(f"missing {summary}")
    margin = None
    for line in summary.read_text().splitlines():
        if line.startswith("slack_max_ps "):
            margin = float(line.split()[1])
    if margin is None:
        fail(f"no margin in {summary}")
    rows = read_paths(args.paths)
    end_class = {}
    for r in rows:
        end_class.setdefault(r["end"], r["class"])
    lines = [line for line in summary.read_text().splitlines()] + [""] + paths_table(rows, margin)
    if args.buffers:
        lines += [""] + [l for l in (args.buffers / "summary.txt").read_text().splitlines()] + [""]
        lines += buffers_table(args.buffers, end_class)
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
