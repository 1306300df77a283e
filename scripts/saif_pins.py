#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import Def

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$")
HEADER = re.compile(r"^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|DURATION)\b")


def unescape(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", unescape(name))


def read_saif(path, scope):
    header = []
    nets = {}
    open_items = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            entry = ENTRY.match(line)
            if line == "(SAIFILE" and number == 1:
                continue
            if HEADER.match(line) and not open_items:
                header.append(line)
            elif line.startswith("(INSTANCE "):
                open_items.append(unescape(line.split(None, 1)[1]))
            elif line == "(NET":
                open_items.append(None)
            elif line == ")" and open_items:
                open_items.pop()
            elif entry and open_items and open_items[-1] is None:
                if "/".join(item for item in open_items if item) == scope:
                    nets[unescape(entry.group(1))] = entry.groups()[1:]
            elif not (line == ")" and not open_items) and line:
                raise ValueError(f"{path}:{number}: unread line: {line[:80]}")
    if open_items:
        raise ValueError(f"{path}: ends inside {'/'.join(item or 'NET' for item in open_items)}")
    return header, nets


def main():
    parser = argparse.ArgumentParser(description="carry net activity of a simulation onto the cell pins of a layout")
    parser.add_argument("saif", help="activity with one entry for each net of the design")
    parser.add_argument("layout", help="DEF of the same netlist")
    parser.add_argument("scope", help="instance path of the design in the activity, divided by /")
    parser.add_argument("output")
    parser.add_argument("--top", default="pjc")
    arguments = parser.parse_args()

    try:
        header, activity = read_saif(arguments.saif, arguments.scope)
        layout = Def(arguments.layout)
    except (OSError, ValueError) as error:
        print(f"activity: {error}", file=sys.stderr)
        return 1
    if not activity:
        print(f"activity: no net of {arguments.scope} in {arguments.saif}", file=sys.stderr)
        return 1

    # Each pin takes the activity of its net. A net that the simulation did not see stops the run.
    pins = {}
    ports = {}
    missing = []
    for net, links in layout.nets.items():
        entry = activity.get(unescape(net))
        if entry is None:
            missing.append(net)
            continue
        for component, pin in links:
            if component == "PIN":
                ports[pin] = entry
            else:
                pins.setdefault(component, []).append((pin, entry))

    line = "({} (T0 {}) (T1 {}) (TX {}) (TC {}))\n"
    with open(arguments.output, "w") as output:
        output.write("(SAIFILE\n" + "".join(item + "\n" for item in header))
        output.write(f"(INSTANCE {arguments.top}\n(NET\n")
        output.writelines(line.format(escape(port), *entry) for port, entry in sorted(ports.items()))
        output.write(")\n")
        for component in sorted(pins):
            output.write(f"(INSTANCE {component}\n(NET\n")
            output.writelines(line.format(pin, *entry) for pin, entry in pins[component])
            output.write(")\n)\n")
        output.write(")\n)\n")

    print(f"activity: {len(layout.nets) - len(missing)} of {len(layout.nets)} nets found, "
          f"{sum(len(entries) for entries in pins.values())} cell pins and {len(ports)} ports written")
    for net in missing[:20]:
        print(f"  no activity for net {net}", file=sys.stderr)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
