"""Finds, in new netlists, pins on nets that compute what named pins' nets of an older netlist computed.

A metal change names the signals that it taps by pins of the base's gates, whose generated names change with any
new synthesis, and synthesis may build the same logic from other gates. For each named pin (INSTANCE/PIN) this
script takes the old net's cone back to registers, ports and tie cells, and its truth table over those registers
and ports (by name, from the cells' Liberty functions). In each new netlist it evaluates every net that is a
function of those registers and ports alone, keeps the nets with the same truth table, and prints a pin that sits
on such a net in every new netlist given: the driver's output where it can, else a reader's input. A name that is
missing, a cone with more than MAX_SUPPORT inputs, a cell without a Liberty function and a pin found in no new
netlist stop the script with exit 1, so a list is mapped whole or not at all.

    python3 scripts/match_nets.py --old OLD.v --new NEW.v [--new NEW2.v ...] --liberty-folder DIR PIN...

prints one line "OLD_PIN NEW_PIN NETS" for each pin, NETS being the number of matching nets in the first new
netlist.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

STATEMENT = re.compile(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SKIPPED = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
MAX_SUPPORT = 20
LIBERTY_GLOBS = ("asap7sc7p5t_*_RVT_TT_nldm_*.lib*",)


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def kind_of(cell):
    return cell.split("_ASAP7")[0]


def read_liberty(folder):
    """cell kind -> {output pin: function text}, and the input pins of every kind"""
    functions = {}
    inputs = defaultdict(set)
    for path in sorted(Path(folder).glob(LIBERTY_GLOBS[0])):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as liberty:
            cell = pin = direction = None
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = kind_of(match.group(1)), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin, direction = match.group(1), None
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    direction = match.group(1)
                    if direction == "input":
                        inputs[cell].add(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and direction == "output":
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions, inputs


def compile_function(text):
    """a Liberty function as a Python expression over bit-parallel integers, with the mask as 'M'"""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def or_expression():
        value = xor_expression()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor_expression()})"
        return value

    def xor_expression():
        value = and_expression()
        while peek() == "^":
            take()
            value = f"({value} ^ {and_expression()})"
        return value

    def and_expression():
        value = unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {unary()})"
        return value

    def unary():
        if peek() == "!":
            take()
            return f"(M ^ {unary()})"
        value = primary()
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def primary():
        token = take()
        if token == "(":
            value = or_expression()
            if take() != ")":
                raise SystemExit(f"match_nets: unbalanced Liberty function {text}")
            return value
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        if not re.fullmatch(r"[A-Za-z_]\w*", token):
            raise SystemExit(f"match_nets: unparsed Liberty function {text}")
        return f"v['{token}']"

    expression = or_expression()
    if position != len(tokens):
        raise SystemExit(f"match_nets: unparsed Liberty function {text}")
    return compile(expression, text, "eval")


class Netlist:
    def __init__(self, path, functions, inputs):
        self.path = path
        self.instances = {}
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in SKIPPED:
                continue
            match = STATEMENT.match(statement)
            if match is None:
                raise SystemExit(f"match_nets: {path}: unparsed statement: {statement[:120]}")
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.instances[net_name(match.group(2))] = (kind_of(match.group(1)), pins)
        self.functions = functions
        self.inputs = inputs
        self.driver = {}
        self.readers = defaultdict(list)
        for name, (kind, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(kind, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))

    def is_output(self, kind, pin):
        if kind in self.functions and pin in self.functions[kind]:
            return True
        return pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN") and pin not in self.inputs.get(kind, ())

    def source(self, net):
        """a cone input for a net that no gate function drives, or None for a gate output"""
        if net in ("1'b0", "1'h0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1"):
            return ("const", 1)
        if net not in self.driver:
            return ("port", net)
        name, pin = self.driver[net]
        kind, _ = self.instances[name]
        if kind.startswith("TIEHI"):
            return ("const", 1)
        if kind.startswith("TIELO"):
            return ("const", 0)
        if kind in self.functions and pin in self.functions[kind] and not kind.startswith(("DFF", "ICG", "SDF")):
            return None
        return ("cell", name, pin)

    def net_of(self, reference):
        name, pin = reference.rsplit("/", 1)
        if name not in self.instances or pin not in self.instances[name][1]:
            raise SystemExit(f"match_nets: {self.path}: no pin {reference}")
        return self.instances[name][1][pin]

    def support(self, net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source(current)
            if source is not None:
                if source[0] != "const":
                    found.add(source)
                continue
            name, _ = self.driver[current]
            kind, pins = self.instances[name]
            stack.extend(net for pin, net in pins.items() if not self.is_output(kind, pin))
        return found

    def net_for_source(self, source):
        if source[0] == "port":
            return source[1]
        _, name, pin = source
        if name not in self.instances:
            return None
        return self.instances[name][1].get(pin)

    def evaluate(self, variables, mask, wanted=None):
        """bit-parallel values of every net computable from the variables (net -> int); all such nets, or one"""
        values = dict(variables)
        queue = list(variables)
        evaluated = set()
        while queue:
            net = queue.pop()
            for name, _ in self.readers.get(net, ()):
                if name in evaluated:
                    continue
                kind, pins = self.instances[name]
                if kind not in self.functions or kind.startswith(("DFF", "ICG", "SDF")):
                    continue
                inputs = {}
                ready = True
                for pin, input_net in pins.items():
                    if self.is_output(kind, pin):
                        continue
                    if input_net not in values:
                        source = self.source(input_net)
                        if source is not None and source[0] == "const":
                            values[input_net] = mask if source[1] else 0
                        else:
                            ready = False
                            break
                    inputs[pin] = values[input_net]
                if not ready:
                    continue
                evaluated.add(name)
                inputs["M"] = mask
                for pin, function in self.functions[kind].items():
                    output = pins.get(pin)
                    if output is None:
                        continue
                    values[output] = eval(function, {}, {"v": inputs, "M": mask}) & mask
                    queue.append(output)
        return values


def variables_for(support):
    """bit-parallel patterns, one variable per cone input"""
    count = len(support)
    width = 1 << count
    mask = (1 << width) - 1
    patterns = {}
    for index, source in enumerate(sorted(support)):
        pattern = 0
        for row in range(width):
            if (row >> index) & 1:
                pattern |= 1 << row
        patterns[source] = pattern
    return patterns, mask


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True, action="append")
    parser.add_argument("--liberty-folder", required=True)
    parser.add_argument("pins", nargs="+")
    arguments = parser.parse_args()
    raw_functions, inputs = read_liberty(arguments.liberty_folder)
    if not raw_functions:
        raise SystemExit(f"match_nets: no Liberty functions in {arguments.liberty_folder}")
    functions = {kind: {pin: compile_function(text) for pin, text in pins.items()} for kind, pins in raw_functions.items()}
    old = Netlist(arguments.old, functions, inputs)
    news = [Netlist(path, functions, inputs) for path in arguments.new]
    failed = False
    for reference in arguments.pins:
        net = old.net_of(reference)
        support = old.support(net)
        if len(support) > MAX_SUPPORT:
            print(f"match_nets: {reference}: cone of {len(support)} inputs, over {MAX_SUPPORT}", file=sys.stderr)
            failed = True
            continue
        patterns, mask = variables_for(support)
        old_values = old.evaluate({old.net_for_source(source): pattern for source, pattern in patterns.items()}, mask)
        if net not in old_values:
            raise SystemExit(f"match_nets: {reference}: net {net} not evaluated from its cone")
        table = old_values[net]
        matches = []
        for new in news:
            variables = {}
            for source, pattern in patterns.items():
                new_net = new.net_for_source(source)
                if new_net is None:
                    raise SystemExit(f"match_nets: {new.path}: no cone input {source} of {reference}")
                variables[new_net] = pattern
            values = new.evaluate(variables, mask)
            matches.append({candidate for candidate, value in values.items() if value == table})
        if not matches[0]:
            print(f"match_nets: {reference}: no net of {arguments.new[0]} computes it", file=sys.stderr)
            failed = True
            continue
        chosen = None
        for prefer_driver in (True, False):
            for candidate in sorted(matches[0]):
                if prefer_driver:
                    pins = [news[0].driver[candidate]] if news[0].source(candidate) is None else []
                else:
                    pins = sorted(news[0].readers[candidate])
                for name, pin in pins:
                    text = f"{name}/{pin}"
                    if all(name in new.instances and new.instances[name][1].get(pin) in found
                           for new, found in zip(news[1:], matches[1:])):
                        chosen = text
                        break
                if chosen:
                    break
            if chosen:
                break
        if chosen is None:
            print(f"match_nets: {reference}: no pin sits on a matching net in every new netlist", file=sys.stderr)
            failed = True
            continue
        print(reference, chosen, len(matches[0]), f"cone {len(support)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
