"""Holds the wiring of a routed DEF while a few nets are routed again, and splices their new wiring back.

The router moves neighbouring wires and clock trunks when it routes a change, whatever their wire type. In a
scratch copy of the layout every routed net but the changed ones becomes a special net whose wires and vias are
special wiring, which the router keeps as it is. 'hold' writes that copy; 'splice' takes the changed nets'
entries from the copy once routed and puts them into the patched DEF, leaving every other line of it as it was.
'compare' checks a changed layout against its base: the same components, special nets and wiring of every other
net, and it lists the layers that the changed nets take in each.
"""

import argparse
import re
import sys
from pathlib import Path


def layer_widths(tech_lef):
    widths = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return widths


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise SystemExit(f"hold_wires: no {name} section")
    return match


def entries(body):
    """The entries of a NETS or SPECIALNETS body, each from its '- ' line to its closing ';'."""
    parts = re.split(r"(?m)^(?=    - )", body)
    result = [part for part in parts if part.strip()]
    for part in result:
        if not part.rstrip().endswith(";"):
            raise SystemExit(f"hold_wires: unterminated entry {part[:80]!r}")
    return result


def net_name(entry):
    return entry.split()[1]


def rules(text, units):
    """Non-default rules: {rule: {layer: width in DEF units}}."""
    found = {}
    match = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.M | re.S)
    if not match:
        return found
    rule = None
    for line in match.group(1).splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            rule = words[1]
            found[rule] = {}
        elif rule and len(words) >= 5 and words[:2] == ["+", "LAYER"] and words[3] == "WIDTH":
            found[rule][words[2]] = int(words[4])
    return found


def special_entry(entry, default_widths, rule_widths):
    """A routed regular net entry rewritten as a special net with the same shapes."""
    head, _, routing = entry.partition("+ ROUTED")
    if not routing:
        return None
    head = head.rstrip()
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
    widths = dict(default_widths)
    if rule:
        widths.update(rule_widths[rule.group(1)])
    head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
    routing = routing.rstrip().rstrip(";")
    shapes = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        if not tokens:
            continue
        layer = tokens.pop(0)
        taper = False
        if tokens and tokens[0] == "TAPER":
            taper = True
            tokens.pop(0)
        width = default_widths[layer] if taper else widths[layer]
        last = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    raise SystemExit(f"hold_wires: extension values are not handled: {statement.strip()}")
                if last is not None:
                    shapes.append(segment(layer, width, last, (x, y)))
                last = (x, y)
            elif token == "RECT":
                values = [tokens.pop(0) for _ in range(6)]
                dx1, dy1, dx2, dy2 = (int(value) for value in values[1:5])
                shapes.append(rectangle(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            elif token == "VIRTUAL":
                raise SystemExit(f"hold_wires: virtual points are not handled: {statement.strip()}")
            else:
                shapes.append(f"{layer} 0 ( {last[0]} {last[1]} ) {token}")
    if not shapes:
        return None
    return head + "\n      + ROUTED " + "\n      NEW ".join(shapes) + " ;\n"


def segment(layer, width, start, end):
    """A regular wire runs half its width past each end, so the special wire is drawn that much longer."""
    half = width // 2
    (x1, y1), (x2, y2) = sorted([start, end])
    if y1 == y2 and x1 != x2:
        return f"{layer} {width} ( {x1 - half} {y1} ) ( {x2 + half} {y2} )"
    if x1 == x2 and y1 != y2:
        return f"{layer} {width} ( {x1} {y1 - half} ) ( {x2} {y2 + half} )"
    if (x1, y1) == (x2, y2):
        return f"{layer} {width} ( {x1 - half} {y1} ) ( {x1 + half} {y1} )"
    raise SystemExit(f"hold_wires: diagonal wire on {layer} from {start} to {end}")


def rectangle(layer, box):
    """A patch as a wire along its longer side; an odd width grows by one unit, since wires are even."""
    x1, y1, x2, y2 = box
    if x2 - x1 >= y2 - y1:
        width = y2 - y1 + (y2 - y1) % 2
        middle = y1 + width // 2
        return f"{layer} {width} ( {x1} {middle} ) ( {x2} {middle} )"
    width = x2 - x1 + (x2 - x1) % 2
    middle = x1 + width // 2
    return f"{layer} {width} ( {middle} {y1} ) ( {middle} {y2} )"


def hold(arguments):
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    default_widths = {layer: round(width * units) for layer, width in layer_widths(arguments.tech_lef).items()}
    rule_widths = rules(text, units)
    changed = set(Path(arguments.nets).read_text().split())
    nets = sections(text, "NETS")
    specials = sections(text, "SPECIALNETS")
    kept = []
    held = []
    for entry in entries(nets.group(2)):
        name = net_name(entry)
        if name in changed:
            kept.append(entry.partition("+ ROUTED")[0].rstrip().rstrip(";").rstrip() + " ;\n")
            continue
        special = special_entry(entry, default_widths, rule_widths)
        if special is None:
            kept.append(entry)
        else:
            held.append(special)
    special_entries = entries(specials.group(2)) + held
    text = (text[:specials.start()] + f"SPECIALNETS {len(special_entries)} ;\n" + "".join(special_entries)
            + "END SPECIALNETS\n" + text[specials.end():])
    nets = sections(text, "NETS")
    text = text[:nets.start()] + f"NETS {len(kept)} ;\n" + "".join(kept) + "END NETS\n" + text[nets.end():]
    Path(arguments.out).write_text(text)
    print(f"hold_wires: {len(held)} nets held as special wiring, {len(kept)} left to route "
          f"({len(changed)} changed)")


def splice(arguments):
    text = Path(arguments.def_file).read_text()
    routed = Path(arguments.routed).read_text()
    changed = set(Path(arguments.nets).read_text().split())
    new = {net_name(entry): entry for entry in entries(sections(routed, "NETS").group(2)) if net_name(entry) in changed}
    missing = changed - set(new)
    if missing:
        raise SystemExit(f"hold_wires: the routed copy lacks {len(missing)} changed nets, such as {sorted(missing)[0]}")
    unrouted = sorted(name for name, entry in new.items() if "+ ROUTED" not in entry and entry.count("(") > 2)
    if unrouted:
        raise SystemExit(f"hold_wires: {len(unrouted)} changed nets came back unrouted, such as {unrouted[0]}")
    nets = sections(text, "NETS")
    result = []
    replaced = 0
    for entry in entries(nets.group(2)):
        name = net_name(entry)
        if name in new:
            result.append(new[name])
            replaced += 1
        else:
            result.append(entry)
    if replaced != len(changed):
        raise SystemExit(f"hold_wires: {replaced} of {len(changed)} changed nets found in {arguments.def_file}")
    text = text[:nets.start()] + f"NETS {len(result)} ;\n" + "".join(result) + "END NETS\n" + text[nets.end():]
    Path(arguments.out).write_text(text)
    print(f"hold_wires: wiring of {replaced} changed nets spliced into {arguments.out}")


def layer_counts(entry):
    counts = {}
    _, _, routing = entry.partition("+ ROUTED")
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.split()
        if words:
            counts[words[0]] = counts.get(words[0], 0) + 1
            for word in words:
                if re.fullmatch(r"VIA\d+\w*|V\d\w*", word):
                    counts[word.split("_")[0]] = counts.get(word.split("_")[0], 0) + 1
    return counts


def compare(arguments):
    base = Path(arguments.base).read_text()
    final = Path(arguments.def_file).read_text()
    changed = set(Path(arguments.nets).read_text().split())
    faults = []
    for name in ("COMPONENTS", "SPECIALNETS", "PINS"):
        if sections(base, name).group(0) != sections(final, name).group(0):
            faults.append(f"the {name} sections differ")
    base_nets = {net_name(entry): entry for entry in entries(sections(base, "NETS").group(2))}
    final_nets = {net_name(entry): entry for entry in entries(sections(final, "NETS").group(2))}
    for name in sorted((set(base_nets) | set(final_nets)) - changed):
        if base_nets.get(name) != final_nets.get(name):
            faults.append(f"net {name} differs but is not the change's")
    before = {}
    after = {}
    for name in sorted(changed):
        for counts, nets in ((before, base_nets), (after, final_nets)):
            for layer, count in layer_counts(nets.get(name, "")).items():
                counts[layer] = counts.get(layer, 0) + count
    print(f"{'layer':8s} {'base':>8s} {'change':>8s}   (wire and via statements of the change's {len(changed)} nets)")
    for layer in sorted(set(before) | set(after)):
        print(f"{layer:8s} {before.get(layer, 0):8d} {after.get(layer, 0):8d}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"compare: {len(faults)} differences outside the change's nets")
        return 1
    print(f"compare: components, pins, special nets and {len(final_nets) - len(changed)} other nets equal the base's")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="write the scratch copy with every other net held")
    command.add_argument("def_file")
    command.add_argument("--nets", required=True, help="file of the changed nets' names")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="put the changed nets' new wiring into the patched DEF")
    command.add_argument("def_file")
    command.add_argument("--routed", required=True, help="the scratch copy once routed")
    command.add_argument("--nets", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("compare", help="check a changed layout against its base")
    command.add_argument("base")
    command.add_argument("def_file")
    command.add_argument("--nets", required=True)
    arguments = parser.parse_args()
    if arguments.command == "hold":
        hold(arguments)
    elif arguments.command == "splice":
        splice(arguments)
    else:
        return compare(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
