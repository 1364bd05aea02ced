#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
MACRO_DEFAULTS = {"class": "-", "foreign": "-", "origin": "0 0", "symmetry": "-", "site": "-"}
SHOWN = 3


class LefError(Exception):
    pass


# READING THE LEF
class Tokens:
    def __init__(self, path):
        self.path = path
        self.items = []
        with open(path) as handle:
            for line_number, line in enumerate(handle, 1):
                for token in TOKEN.findall(line.split("#", 1)[0]):
                    self.items.append((token, line_number))
        self.at = 0

    def next(self):
        if self.at >= len(self.items):
            raise LefError("%s: ends inside a statement" % self.path)
        self.at += 1
        return self.items[self.at - 1][0]

    def peek(self):
        return self.items[self.at][0] if self.at < len(self.items) else None

    def line(self):
        return self.items[min(self.at, len(self.items) - 1)][1] if self.items else 0

    def statement(self):
        # The words up to the next semicolon
        words = []
        while True:
            token = self.next()
            if token == ";":
                return words
            words.append(token)

    def fail(self, what):
        raise LefError("%s:%d: %s" % (self.path, self.line(), what))


def number(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise LefError("%r is not a number" % text)
    if not value.is_finite():
        raise LefError("%r is not a number" % text)
    return format(value.normalize(), "f")


def rectangle(values):
    x0, y0, x1, y1 = (Decimal(v) for v in values)
    return "RECT " + " ".join(number(str(v)) for v in (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def polygon(values):
    # Same polygon whatever its first point and winding: counter-clockwise from the lowest point
    points = [(Decimal(values[i]), Decimal(values[i + 1])) for i in range(0, len(values), 2)]
    points = [p for i, p in enumerate(points) if p != points[i - 1]] or points
    twice_area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))
    if twice_area < 0:
        points.reverse()
    start = points.index(min(points))
    points = points[start:] + points[:start]
    return "POLYGON " + " ".join("%s %s" % (number(str(x)), number(str(y))) for x, y in points)


def read_shapes(tokens, where):
    # LAYER, RECT and POLYGON statements up to END; anything else is not understood
    shapes = []
    layer = None
    while True:
        word = tokens.peek()
        if word == "END":
            tokens.next()
            return shapes
        words = tokens.statement()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 5 and layer:
            shapes.append((layer, rectangle([number(v) for v in words[1:]])))
        elif words[:1] == ["POLYGON"] and len(words) >= 7 and len(words) % 2 == 1 and layer:
            shapes.append((layer, polygon([number(v) for v in words[1:]])))
        else:
            tokens.fail("%s: statement not understood: %s" % (where, " ".join(words)))


def read_lef(path, macro):
    # Outline entries and every pin's shapes of one macro, as entry lines of the reference
    tokens = Tokens(path)
    found = None
    while tokens.peek() is not None:
        word = tokens.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            tokens.statement()
        elif word == "UNITS":
            while tokens.peek() != "END":
                tokens.statement()
            tokens.next()
            if tokens.next() != "UNITS":
                tokens.fail("UNITS is not closed")
        elif word == "MACRO":
            name = tokens.next()
            entries = read_macro(tokens, name)
            if name == macro:
                if found is not None:
                    tokens.fail("macro %s is given twice" % name)
                found = entries
        elif word == "END" and tokens.peek() == "LIBRARY":
            tokens.next()
            if tokens.peek() is not None:
                tokens.fail("text after END LIBRARY")
            break
        else:
            tokens.fail("statement not understood: %s" % word)
    else:
        raise LefError("%s: no END LIBRARY" % path)
    if found is None:
        raise LefError("%s: no macro %s" % (path, macro))
    return found


def read_macro(tokens, name):
    properties = dict(MACRO_DEFAULTS)
    pins = {}
    obstructions = []
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != name:
                tokens.fail("macro %s is not closed" % name)
            break
        if word == "PIN":
            pin = tokens.next()
            if pin in pins:
                tokens.fail("pin %s is given twice" % pin)
            pins[pin] = read_pin(tokens, pin)
        elif word == "OBS":
            obstructions.extend(read_shapes(tokens, "OBS"))
        elif word == "SIZE":
            words = tokens.statement()
            if len(words) != 3 or words[1] != "BY":
                tokens.fail("SIZE not understood: %s" % " ".join(words))
            properties["size"] = "%s %s" % (number(words[0]), number(words[2]))
        elif word == "ORIGIN":
            words = tokens.statement()
            if len(words) != 2:
                tokens.fail("ORIGIN not understood: %s" % " ".join(words))
            properties["origin"] = " ".join(number(v) for v in words)
        elif word == "FOREIGN":
            words = tokens.statement()
            if not 1 <= len(words) <= 4 or len(words) == 2:
                tokens.fail("FOREIGN not understood: %s" % " ".join(words))
            properties["foreign"] = " ".join([words[0]] + [number(v) for v in words[1:3]] + words[3:])
        elif word in ("CLASS", "SYMMETRY", "SITE"):
            properties[word.lower()] = " ".join(tokens.statement())
        else:
            tokens.fail("macro %s: statement not understood: %s" % (name, word))
    if "size" not in properties:
        raise LefError("%s: macro %s has no SIZE" % (tokens.path, name))

    entries = ["macro %s" % name]
    entries += ["%s %s" % (key, properties[key]) for key in ("size", "origin", "foreign", "class", "symmetry", "site")]
    for pin, (direction, use, shapes) in pins.items():
        if not shapes:
            raise LefError("%s: pin %s has no shape" % (tokens.path, pin))
        entries += ["pin %s %s %s %s %s" % (pin, direction, use, layer, shape) for layer, shape in shapes]
    entries += ["obs %s %s" % (layer, shape) for layer, shape in obstructions]
    return entries


def read_pin(tokens, pin):
    direction = "-"
    use = "-"
    shapes = []
    while True:
        word = tokens.next()
        if word == "END":
            if tokens.next() != pin:
                tokens.fail("pin %s is not closed" % pin)
            return direction, use, shapes
        if word == "DIRECTION":
            direction = " ".join(tokens.statement())
        elif word == "USE":
            use = " ".join(tokens.statement())
        elif word == "SHAPE":
            tokens.statement()
        elif word == "PORT":
            shapes.extend(read_shapes(tokens, "pin %s" % pin))
        else:
            tokens.fail("pin %s: statement not understood: %s" % (pin, word))


# READING THE REFERENCE
def read_reference(path):
    entries = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] not in ("macro", "size", "origin", "foreign", "class", "symmetry", "site", "pin", "obs"):
                raise LefError("%s:%d: line not understood: %s" % (path, line_number, line.strip()))
            if words[0] in ("pin", "obs") and len(words) < (7 if words[0] == "pin" else 4):
                raise LefError("%s:%d: shape not understood: %s" % (path, line_number, line.strip()))
            entries.append(" ".join(words))
    macros = [entry.split()[1] for entry in entries if entry.startswith("macro ")]
    if len(macros) != 1 or not any(entry.startswith("pin ") for entry in entries):
        raise LefError("%s: a reference holds one macro and its pins" % path)
    return macros[0], entries


# COMPARING
def split(entries):
    properties = {}
    pins = {}
    obstructions = Counter()
    for entry in entries:
        words = entry.split()
        if words[0] == "pin":
            name, direction, use, layer = words[1:5]
            pin = pins.setdefault(name, {"kind": (direction, use), "shapes": Counter()})
            if pin["kind"] != (direction, use):
                raise LefError("pin %s has two directions or uses" % name)
            pin["shapes"][" ".join(words[4:])] += 1
        elif words[0] == "obs":
            obstructions[" ".join(words[1:])] += 1
        else:
            properties[words[0]] = " ".join(words[1:])
    return properties, pins, obstructions


def differences(reference, found):
    messages = []
    ref_properties, ref_pins, ref_obstructions = split(reference)
    lef_properties, lef_pins, lef_obstructions = split(found)

    for key, value in ref_properties.items():
        if lef_properties.get(key) != value:
            messages.append("%s: %s in the reference, %s in the LEF" % (key, value, lef_properties.get(key)))

    for name, pin in ref_pins.items():
        other = lef_pins.get(name)
        if other is None:
            messages.append("pin %s: missing from the LEF" % name)
            continue
        if other["kind"] != pin["kind"]:
            messages.append("pin %s: %s in the reference, %s in the LEF" % (
                name, " ".join(pin["kind"]), " ".join(other["kind"])))
        only_reference = sorted((pin["shapes"] - other["shapes"]).elements())
        only_lef = sorted((other["shapes"] - pin["shapes"]).elements())
        if len(only_reference) == 1 and len(only_lef) == 1:
            messages.append("pin %s: %s in the reference, %s in the LEF" % (name, only_reference[0], only_lef[0]))
        elif only_reference or only_lef:
            messages.append("pin %s: %d of %d shapes only in the reference%s, %d only in the LEF%s" % (
                name, len(only_reference), sum(pin["shapes"].values()), shown(only_reference),
                len(only_lef), shown(only_lef)))
    for name in lef_pins:
        if name not in ref_pins:
            messages.append("pin %s: not in the reference" % name)

    only_reference = sorted((ref_obstructions - lef_obstructions).elements())
    only_lef = sorted((lef_obstructions - ref_obstructions).elements())
    if only_reference or only_lef:
        messages.append("obstructions: %d only in the reference%s, %d only in the LEF%s" % (
            len(only_reference), shown(only_reference), len(only_lef), shown(only_lef)))
    return messages


def shown(shapes):
    if not shapes:
        return ""
    more = " and %d more" % (len(shapes) - SHOWN) if len(shapes) > SHOWN else ""
    return " (%s%s)" % ("; ".join(shapes[:SHOWN]), more)


# COMMANDS
def summary(entries):
    size = next(entry for entry in entries if entry.startswith("size ")).split()[1:]
    pins = {entry.split()[1] for entry in entries if entry.startswith("pin ")}
    shapes = sum(1 for entry in entries if entry.startswith(("pin ", "obs ")))
    return "size %s x %s um, origin, foreign, %d pins, %d pin and obstruction shapes" % (
        size[0], size[1], len(pins), shapes)


def write_reference(arguments):
    entries = read_lef(arguments.lef, arguments.macro)
    with open(arguments.out, "w") as handle:
        handle.write("# Generated by flow/checks/outline_pins.py from %s of %s\n" % (arguments.lef, arguments.build))
        handle.write("\n".join(entries) + "\n")
    print("reference %s: %s" % (arguments.out, summary(entries)))
    return 0


def check(arguments):
    for path in (arguments.lef, arguments.reference):
        if not os.path.isfile(path):
            print("FAIL  missing input: %s" % path)
            print("OUTLINE AND PINS FAIL")
            return 1
    macro, reference = read_reference(arguments.reference)
    found = read_lef(arguments.lef, macro)
    messages = differences(reference, found)
    print("outline and pins of %s in %s against %s" % (macro, arguments.lef, arguments.reference))
    for message in messages:
        print("FAIL  " + message)
    if not messages:
        print("ok    %s as in the reference" % summary(reference))
    print("OUTLINE AND PINS %s %s" % (macro, "PASS" if not messages else "FAIL (%d difference%s)" % (
        len(messages), "" if len(messages) == 1 else "s")))
    return 0 if not messages else 1


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of a hand-off LEF against a reference")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("reference", help="write the reference from a LEF")
    command.add_argument("--lef", required=True)
    command.add_argument("--macro", required=True)
    command.add_argument("--build", required=True, help="the build that the LEF comes from, for the first line")
    command.add_argument("--out", required=True)
    command = commands.add_parser("check", help="compare a LEF with the reference")
    command.add_argument("--lef", required=True)
    command.add_argument("--reference", required=True)
    arguments = parser.parse_args()
    try:
        return write_reference(arguments) if arguments.command == "reference" else check(arguments)
    except (LefError, OSError) as error:
        print("FAIL  %s" % error)
        print("OUTLINE AND PINS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
