#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import Checker

CLOCK = "clk"
CORNERS = ("SS", "FF")
TOLERANCE_PS = 10.0
GROUPS = ("registers", "clock gates", "SRAM clock pins", "port registers")
NUMBER = r"(-?\d+(?:\.\d+)?)"

TITLE = re.compile(r"Clock trees: levels, insertion delay \(late arrival\) and skew by group")
SOURCE = re.compile(r"(SS|FF): corner (SS|FF), .+")
CLOCK_LINE = re.compile(rf"(\w+): (\d+) clock pins, mean register arrival {NUMBER} ps at SS, {NUMBER} ps at FF")
HEADER = re.compile(r"  group +pins +levels .+")
GROUP_LINE = re.compile(rf"  ({'|'.join(GROUPS)}) +(\d+)  (.+?) +{NUMBER} / +{NUMBER} / +{NUMBER} +{NUMBER} +"
                        rf"{NUMBER} / +{NUMBER} / +{NUMBER} +{NUMBER}")
SPREAD_LINE = re.compile(rf"  port registers from the mean register arrival: at most {NUMBER} ps at SS, "
                         rf"{NUMBER} ps at FF")


class Report:
    def __init__(self, path):
        with open(path) as source:
            lines = source.read().splitlines()
        self.path = path
        self.sources = {}
        self.registers = {}
        self.groups = {}
        if not lines or not TITLE.match(lines[0]):
            raise ValueError(f"{path}: not a clock-tree report")

        # every line must be known, so a cut or changed report stops here
        clock = None
        for number, line in enumerate(lines[1:], 2):
            if not line.strip() or HEADER.fullmatch(line) or SPREAD_LINE.fullmatch(line):
                continue
            source = SOURCE.fullmatch(line)
            clock_line = CLOCK_LINE.fullmatch(line)
            group_line = GROUP_LINE.fullmatch(line)
            if source and source.group(1) == source.group(2):
                self.sources[source.group(1)] = line[4:]
            elif clock_line:
                clock = clock_line.group(1)
                self.registers[clock] = dict(zip(CORNERS, (float(clock_line.group(3)), float(clock_line.group(4)))))
            elif group_line and clock:
                values = [float(value) for value in group_line.groups()[3:]]
                self.groups[(clock, group_line.group(1))] = {"SS": values[1], "FF": values[5]}
            else:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        missing = [corner for corner in CORNERS if corner not in self.sources]
        if missing:
            raise ValueError(f"{path}: no {' or '.join(missing)} source line")

    def figure(self, clock, group, corner):
        if clock not in self.registers:
            raise ValueError(f"{self.path}: no clock {clock}")
        if group is None:
            return self.registers[clock][corner]
        if (clock, group) not in self.groups:
            raise ValueError(f"{self.path}: no {group} group of {clock}")
        return self.groups[(clock, group)][corner]


def main():
    parser = argparse.ArgumentParser(
        description="mean clk arrival of a drop-in grade against the level that it replaces, from clock-tree reports")
    parser.add_argument("--report", required=True, help="clock-tree report of the grade")
    parser.add_argument("--reference", required=True, help="clock-tree report of the level that it replaces")
    parser.add_argument("--tolerance-ps", type=float, default=TOLERANCE_PS)
    parser.add_argument("--record", action="store_true",
                        help="for a level that is no drop-in: print the arrivals and differences without a bound")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        report = Report(arguments.report)
        reference = Report(arguments.reference)
        for name, design in (("report", report), ("reference", reference)):
            print(f"{name}: {design.path} (SS: {design.sources['SS']}; FF: {design.sources['FF']})")

        # The report rounds each mean to 0.1 ps, so a difference can be off by 0.1 ps.
        for group, title in (("port registers", "port registers"), (None, "mean register arrival")):
            for corner in CORNERS:
                value = report.figure(CLOCK, group, corner)
                expected = reference.figure(CLOCK, group, corner)
                difference = value - expected
                faults = []
                if not arguments.record and abs(difference) > arguments.tolerance_ps:
                    faults.append(f"{difference:+.1f} ps is more than {arguments.tolerance_ps:g} ps")
                bound = "recorded" if arguments.record else f"at most {arguments.tolerance_ps:g} ps"
                checker.result(f"{CLOCK} {title} at {corner}", faults,
                               f"{value:.1f} ps against {expected:.1f} ps, difference {difference:+.1f} ps ({bound})")
    except (OSError, ValueError) as error:
        checker.result("inputs", [str(error)], "the check could not run")
    return checker.verdict()


if __name__ == "__main__":
    sys.exit(main())
