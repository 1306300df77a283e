#!/usr/bin/env python3
"""Levels, insertion delay and skew of the clock trees, from scripts/clock_pins.tcl at SS and FF.

  clock_tree.py --ss FILE --ff FILE [--out FILE]

For each clock and each group of clock pins (registers, clock gates, SRAM clock pins, registers on
port paths) it gives the levels (buffers and gates from the port), the insertion delay (late arrival)
at SS and FF as min / mean / max, and the skew within the group (the spread of late arrivals). For
the port registers it also gives their distance from the mean arrival of all registers of the clock,
which is what the port budgets count from. Both files must hold the same pins, every line must parse,
and every group that the design has must be there: anything else stops with an error.
"""
import argparse
import collections
import pathlib
import statistics
import sys

HEADER = ["clock", "kind", "pin", "buffers", "gates", "early_ps", "late_ps"]
GROUPS = [("register", "registers"), ("gate", "clock gates"), ("sram", "SRAM clock pins"),
          ("port_register", "port registers")]
# the groups that each clock must have
EXPECTED = {"clk": {"register", "gate", "sram", "port_register"}, "hclk": {"register", "port_register"}}


def fail(message):
    print(f"clock_tree: {message}", file=sys.stderr)
    sys.exit(1)


def read(path, corner):
    if not path.is_file():
        fail(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# corner {corner},"):
        fail(f"{path} is not a {corner} table")
    if len(lines) < 2 or lines[1].split("\t") != HEADER:
        fail(f"unexpected header in {path}")
    pins = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: unparsed line")
        clock, kind, pin, buffers, gates, early, late = fields
        if clock not in EXPECTED or kind not in dict(GROUPS):
            fail(f"{path}:{number}: unknown clock or kind")
        try:
            pins[pin] = (clock, kind, int(buffers), int(gates), float(early), float(late))
        except ValueError:
            fail(f"{path}:{number}: unparsed number")
        if not 0.0 <= float(early) <= float(late) < 5000.0:
            fail(f"{path}:{number}: arrival out of range")
    if not pins:
        fail(f"no clock pins in {path}")
    return pins


def spread(values):
    return f"{min(values):6.1f} / {statistics.mean(values):6.1f} / {max(values):6.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ss", required=True, type=pathlib.Path)
    parser.add_argument("--ff", required=True, type=pathlib.Path)
    parser.add_argument("--out", type=pathlib.Path)
    args = parser.parse_args()
    ss = read(args.ss, "SS")
    ff = read(args.ff, "FF")
    if set(ss) != set(ff):
        fail(f"the corners differ in their pins: {len(set(ss) ^ set(ff))} pins in one only")
    for pin in ss:
        if ss[pin][:4] != ff[pin][:4]:
            fail(f"{pin} differs in clock, kind or levels between the corners")

    lines = ["Clock trees: levels, insertion delay (late arrival) and skew by group, mission mode",
             f"SS: {args.ss.read_text().splitlines()[0][2:]}",
             f"FF: {args.ff.read_text().splitlines()[0][2:]}", ""]
    for clock in EXPECTED:
        members = {pin: value for pin, value in ss.items() if value[0] == clock}
        kinds = {value[1] for value in members.values()}
        if not EXPECTED[clock] <= kinds:
            fail(f"{clock} lacks {sorted(EXPECTED[clock] - kinds)}")
        registers = [pin for pin, value in members.items() if value[1] in ("register", "port_register")]
        mean = {corner: statistics.mean(table[pin][5] for pin in registers) for corner, table in (("SS", ss), ("FF", ff))}
        lines.append(f"{clock}: {len(members)} clock pins, mean register arrival {mean['SS']:.1f} ps at SS, "
                     f"{mean['FF']:.1f} ps at FF")
        lines.append(f"  {'group':<16} {'pins':>5}  {'levels (buffers+gates): pins':<34} "
                     f"{'SS min / mean / max':>22} {'skew':>6} {'FF min / mean / max':>22} {'skew':>6}")
        for kind, title in GROUPS:
            group = [pin for pin, value in members.items() if value[1] == kind]
            if not group:
                continue
            levels = collections.Counter(f"{ss[pin][2]}+{ss[pin][3]}" for pin in group)
            level_text = ", ".join(f"{level}: {count}" for level, count in sorted(levels.items()))
            late_ss = [ss[pin][5] for pin in group]
            late_ff = [ff[pin][5] for pin in group]
            lines.append(f"  {title:<16} {len(group):>5}  {level_text:<34} {spread(late_ss):>22} "
                         f"{max(late_ss) - min(late_ss):6.1f} {spread(late_ff):>22} {max(late_ff) - min(late_ff):6.1f}")
        ports = [pin for pin, value in members.items() if value[1] == "port_register"]
        far = {corner: max(abs(table[pin][5] - mean[corner]) for pin in ports) for corner, table in (("SS", ss), ("FF", ff))}
        lines.append(f"  port registers from the mean register arrival: at most {far['SS']:.1f} ps at SS, "
                     f"{far['FF']:.1f} ps at FF")
        lines.append("")
    text = "\n".join(lines)
    if args.out:
        args.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
