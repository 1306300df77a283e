#!/usr/bin/env python3
import argparse
import collections
import decimal
import re
import sys

from check_floorplan import Checker

COMPARED = ("CLASS", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SHAPES = ("RECT", "POLYGON", "VIA")


def statements(path, text):
    parts = text.split(";")
    if parts[-1].strip():
        raise ValueError(f"{path}: unparsed text '{' '.join(parts[-1].split())[:60]}'")
    return [part.split() for part in parts[:-1]]


def numbers(path, words):
    try:
        return tuple(decimal.Decimal(word).normalize() for word in words)
    except decimal.InvalidOperation:
        raise ValueError(f"{path}: unparsed numbers '{' '.join(words)}'")


def token(word):
    try:
        return decimal.Decimal(word).normalize()
    except decimal.InvalidOperation:
        return word


def shape_text(shape):
    layer, kind, words = shape
    words = [format(word, "f") if isinstance(word, decimal.Decimal) else word for word in words]
    return f"{layer} {kind} {' '.join(words)}"


class Abstract:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"#[^\n]*", "", source.read())
        self.path = path
        if not re.search(r"^\s*END LIBRARY\b", text, re.M):
            raise ValueError(f"{path}: no END LIBRARY, so the file is cut short")
        macros = re.findall(r"^\s*MACRO (\S+)\s*\n(.*?)^\s*END \1\s*$", text, re.S | re.M)
        if len(macros) != 1:
            raise ValueError(f"{path}: {len(macros)} macros, not one")
        self.name, body = macros[0]

        # pins and obstructions come out of the body, the rest is the macro's own statements
        self.pins = {}
        for name, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
            self.pins[name] = self.read_pin(name, pin_body)
        body = re.sub(r"^\s*PIN (\S+)\s*\n.*?^\s*END \1\s*$", "", body, flags=re.S | re.M)
        self.obstructions = len(re.findall(r"^\s*OBS\s*$", body, re.M))
        body = re.sub(r"^\s*OBS\s*\n.*?^\s*END\s*$", "", body, flags=re.S | re.M)
        self.statements = {}
        self.foreign = None
        for words in statements(path, body):
            if not words:
                continue
            if words[0] in COMPARED:
                self.statements[words[0]] = words[1:]
            elif words[0] == "FOREIGN":
                self.foreign = words[1:]
            else:
                raise ValueError(f"{path}: unparsed macro statement '{' '.join(words)}'")
        if "SIZE" not in self.statements:
            raise ValueError(f"{path}: macro {self.name} has no SIZE")

    def read_pin(self, name, body):
        pin = {"DIRECTION": None, "USE": None, "ports": []}
        for port_body in re.findall(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", body, re.S | re.M):
            layer = None
            shapes = []
            for words in statements(self.path, port_body):
                if words and words[0] == "LAYER":
                    layer = " ".join(words[1:])
                elif words and words[0] in SHAPES and layer is not None:
                    shapes.append((layer, words[0], tuple(token(word) for word in words[1:])))
                elif words and words[0] != "WIDTH":
                    raise ValueError(f"{self.path}: pin {name}: unparsed port statement '{' '.join(words)}'")
            pin["ports"].append(collections.Counter(shapes))
        body = re.sub(r"^\s*PORT\s*\n.*?^\s*END\s*$", "", body, flags=re.S | re.M)
        for words in statements(self.path, body):
            if words and words[0] in ("DIRECTION", "USE"):
                pin[words[0]] = " ".join(words[1:])
            elif words:
                raise ValueError(f"{self.path}: pin {name}: unparsed statement '{' '.join(words)}'")
        if not pin["ports"]:
            raise ValueError(f"{self.path}: pin {name} has no PORT")
        return pin


def value_text(words):
    return " ".join(words) if words is not None else "absent"


def compare_macro(checker, abstract, reference):
    faults = []
    for keyword in COMPARED:
        words, expected = abstract.statements.get(keyword), reference.statements.get(keyword)
        if keyword == "SYMMETRY":
            same = (words is None) == (expected is None) and set(words or []) == set(expected or [])
        elif keyword in ("ORIGIN", "SIZE") and words and expected:
            same = numbers(abstract.path, [word for word in words if word != "BY"]) == \
                numbers(reference.path, [word for word in expected if word != "BY"])
        else:
            same = words == expected
        if not same:
            faults.append(f"{keyword} {value_text(words)}, not {value_text(expected)}")
    present = [keyword for keyword in COMPARED if keyword in abstract.statements or keyword in reference.statements]
    absent = [keyword for keyword in COMPARED if keyword not in present]
    detail = ", ".join(f"{keyword} {value_text(abstract.statements.get(keyword))}" for keyword in present)
    if absent:
        listed = ", ".join(absent[:-1]) + " and " + absent[-1] if len(absent) > 1 else absent[0]
        detail += f" ({listed} absent from both)"
    checker.result("macro", faults, detail)


def compare_pins(checker, abstract, reference):
    faults = []
    for pin in sorted(set(reference.pins) - set(abstract.pins)):
        faults.append(f"{pin} is missing")
    for pin in sorted(set(abstract.pins) - set(reference.pins)):
        faults.append(f"{pin} is not in the reference")
    checker.result("pin names", faults, f"{len(abstract.pins)} pins, {len(reference.pins)} in the reference")

    faults = []
    for name in sorted(set(abstract.pins) & set(reference.pins)):
        pin, expected = abstract.pins[name], reference.pins[name]
        for keyword in ("DIRECTION", "USE"):
            if pin[keyword] != expected[keyword]:
                faults.append(f"{name} {keyword} {pin[keyword] or 'absent'}, not {expected[keyword] or 'absent'}")
        if len(pin["ports"]) != len(expected["ports"]):
            faults.append(f"{name} has {len(pin['ports'])} ports, not {len(expected['ports'])}")
        for number, (shapes, expected_shapes) in enumerate(zip(pin["ports"], expected["ports"]), 1):
            for shape in sorted(shapes - expected_shapes, key=shape_text):
                faults.append(f"{name} port {number} has {shape_text(shape)}, which the reference has not")
            for shape in sorted(expected_shapes - shapes, key=shape_text):
                faults.append(f"{name} port {number} lacks {shape_text(shape)}")
    shared = len(set(abstract.pins) & set(reference.pins))
    checker.result("pins", faults, f"{len(faults)} differences in direction, use and port shapes of {shared} "
                   "pins in both")


def main():
    parser = argparse.ArgumentParser(description="LEF abstract of a drop-in grade against the one that it replaces")
    parser.add_argument("reference", help="LEF abstract of the level that is replaced")
    parser.add_argument("lef", help="LEF abstract of the grade that replaces it")
    arguments = parser.parse_args()

    checker = Checker()
    try:
        reference = Abstract(arguments.reference)
        abstract = Abstract(arguments.lef)
        print(f"reference macro {reference.name} in {arguments.reference}, macro {abstract.name} in {arguments.lef} "
              "(names not compared)")
        print(f"FOREIGN {value_text(reference.foreign)} and {value_text(abstract.foreign)} (not compared)")
        print(f"OBS not compared ({reference.obstructions} and {abstract.obstructions} blocks)")
        compare_macro(checker, abstract, reference)
        compare_pins(checker, abstract, reference)
    except (OSError, ValueError) as error:
        checker.result("inputs", [str(error)], "the check could not run")
    return checker.verdict()


if __name__ == "__main__":
    sys.exit(main())
