"""Timing views of one macro compared table by table: for every pin, arc (related pin and timing type) and table
of a Liberty file, the largest difference of its values from the other file's, so that a chip team sees what a
revision changes in the macro's timing against the view that it holds.

Prints the arcs that only one file has, the number of tables compared, and the largest differences, worst first,
with --top of them. Fails when a file holds no pin, or with --max-ps on any difference larger than that (ps).
Written for the metal revision's integration notes.
"""

import argparse
import re
import sys
from pathlib import Path

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def tables(path):
    """{(pin, related pin, timing type, table, occurrence): [values]} of a Liberty file."""
    found = {}
    pin = related = kind = current = None
    depth = 0
    pin_depth = timing_depth = None
    number = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
    for line in Path(path).read_text().splitlines():
        stripped = line.strip()
        match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", stripped)
        table = re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", stripped)
        if match:
            pin, pin_depth = match.group(1), depth
        elif stripped.startswith("timing ()") or stripped.startswith("timing()"):
            related, kind, timing_depth = None, "combinational", depth
        elif timing_depth is not None and stripped.startswith("related_pin"):
            related = stripped.split(":", 1)[1].strip(' ";')
        elif timing_depth is not None and stripped.startswith("timing_type"):
            kind = stripped.split(":", 1)[1].strip(' ";')
        elif timing_depth is not None and table and table.group(1) in TABLES:
            occurrence = 0
            while (pin, related, kind, table.group(1), occurrence) in found:
                occurrence += 1
            current = found[(pin, related, kind, table.group(1), occurrence)] = []
        elif current is not None and stripped.startswith("values"):
            current += [float(value) for value in re.findall(number, stripped.split("(", 1)[1])]
        elif current is not None and stripped.startswith('"'):
            current += [float(value) for value in re.findall(number, stripped)]
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = current = None
        if pin_depth is not None and depth <= pin_depth:
            pin, pin_depth = None, None
    if not found:
        raise SystemExit(f"compare_lib: {path} has no pin with timing tables")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="the Liberty view that a chip holds")
    parser.add_argument("revision", help="the revision's Liberty view")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--max-ps", type=float, help="fail on any difference larger than this")
    arguments = parser.parse_args()

    reference, revision = tables(arguments.reference), tables(arguments.revision)
    only = sorted(set(reference) ^ set(revision), key=str)
    for key in only:
        print(f"only in {'the reference' if key in reference else 'the revision'}: pin {key[0]}, related {key[1]}, "
              f"{key[2]}, {key[3]}, table {key[4] + 1}")
    differences = []
    for key in set(reference) & set(revision):
        first, second = reference[key], revision[key]
        if len(first) != len(second):
            differences.append((float("inf"), key, (len(first), len(second))))
            continue
        worst = max(zip(first, second), key=lambda pair: abs(pair[1] - pair[0]), default=(0.0, 0.0))
        differences.append((abs(worst[1] - worst[0]), key, worst))
    differences.sort(key=lambda item: (-item[0], str(item[1])))
    changed = sum(1 for value, _, _ in differences if value > 0.0)
    print(f"{len(differences)} tables in both, {changed} with a different value, {len(only)} in one only")
    for value, (pin, related, kind, table, _), worst in differences[:arguments.top]:
        if value == float("inf"):
            print(f"  {'sizes':>12s} ({worst[0]} and {worst[1]} values)  pin {pin}, related {related}, {kind}, {table}")
        else:
            print(f"  {worst[1] - worst[0]:+9.3f} ps ({worst[0]:.2f} to {worst[1]:.2f})  pin {pin}, related {related}, "
                  f"{kind}, {table}")
    if arguments.max_ps is not None and (only or (differences and differences[0][0] > arguments.max_ps)):
        print(f"FAIL timing views differ by more than {arguments.max_ps} ps or in their arcs")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
