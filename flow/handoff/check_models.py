#!/usr/bin/env python3

import argparse
import os
import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){};:,]|[^\s(){};:,"]+', re.S)


def parse_liberty(path):
    # Groups as (name, arguments, body) and attributes as (name, value, None)
    with open(path) as handle:
        tokens = [token for token in TOKEN.findall(handle.read())
                  if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                items.append((name, " ".join(tokens[position + 1:end]).strip('"'), None))
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    items.append((name, arguments, group()))
                    position += 1
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None))
            else:
                raise SystemExit(f"{path}: unexpected '{tokens[position]}' after '{name}'")
        return items

    items = group()
    if position != len(tokens):
        raise SystemExit(f"{path}: unbalanced braces")
    return items


def attributes(body):
    return {name: value for name, value, inner in body if inner is None and isinstance(value, str)}


def groups(body, kind):
    return [(arguments, inner) for name, arguments, inner in body if name == kind and inner is not None]


class Model:
    def __init__(self, path):
        self.path = path
        libraries = groups(parse_liberty(path), "library")
        if len(libraries) != 1:
            raise SystemExit(f"{path}: {len(libraries)} libraries, expected one")
        arguments, body = libraries[0]
        self.library = arguments[0]
        self.settings = attributes(body)
        self.cells = groups(body, "cell")
        self.pins = {}
        self.arcs = {}
        for _, cell in self.cells[:1]:
            for name, pin in self.each_pin(cell):
                self.pins[name] = attributes(pin).get("direction")
                for _, timing in groups(pin, "timing"):
                    settings = attributes(timing)
                    # The writer puts the early arc of a pair in the group with an sdf_cond.
                    key = (name, settings.get("related_pin", ""), settings.get("timing_type", "combinational"),
                           "early" if "sdf_cond" in settings else "late")
                    tables = {}
                    for table_name, _, table in timing:
                        if table is None:
                            continue
                        values = [arguments for value_name, arguments, _ in table if value_name == "values"]
                        if values:
                            tables[table_name] = [float(number) for row in values[0] for number in row.split(",")]
                    if key in self.arcs:
                        raise SystemExit(f"{path}: two timing groups {key}")
                    self.arcs[key] = tables

    def each_pin(self, body):
        for name, arguments, inner in body:
            if name == "pin" and inner is not None:
                yield arguments[0], inner
            elif name == "bus" and inner is not None:
                yield from self.each_pin(inner)

    def minimum_period(self):
        return {key[1] or key[0]: tables["rise_constraint"][0] for key, tables in self.arcs.items()
                if key[2] == "minimum_period" and "rise_constraint" in tables}


def differences(first, second):
    # Arcs that one model has and the other lacks, or whose tables differ. A minimum period is
    # the clock's period less a slack in single precision, so its last digits vary with the
    # period: values within 0.001 ps count as equal.
    def same(a, b):
        if a is None or b is None or a.keys() != b.keys():
            return False
        return all(len(a[table]) == len(b[table]) and all(abs(x - y) <= 0.001 for x, y in zip(a[table], b[table]))
                   for table in a)
    keys = set(first.arcs) | set(second.arcs)
    return sorted(key for key in keys if not same(first.arcs.get(key), second.arcs.get(key)))


def main():
    parser = argparse.ArgumentParser(description="Read a level's timing models and hold them to their names, "
                                                 "corners, modes and grades")
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--scan-mode", required=True, help="mode whose model must time the scan ports")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME:VOLTAGE:TEMPERATURE, from the slowest corner to the fastest")
    parser.add_argument("--grade", type=float, action="append", default=[],
                        help="clk_core period of a grade, ps")
    parser.add_argument("--other-grade", required=True,
                        help="folder of the functional models written at the other grade's period")
    args = parser.parse_args()

    corners = [corner.split(":") for corner in args.corner]
    faults = []
    models = {}
    for mode in args.modes:
        for name, voltage, temperature in corners:
            library = f"{args.design}_{mode}_{name}"
            model = Model(os.path.join(args.folder, f"{library}.lib"))
            models[mode, name] = model

            # NAMES AND CORNER
            if model.library != library:
                faults.append(f"{library}.lib holds library {model.library}")
            if [arguments[0] for arguments, _ in model.cells] != [args.design]:
                faults.append(f"{library}.lib holds cells {[arguments[0] for arguments, _ in model.cells]}")
            point = (model.settings.get("nom_voltage"), model.settings.get("nom_temperature"))
            if point[0] is None or point[1] is None \
                    or (float(point[0]), float(point[1])) != (float(voltage), float(temperature)):
                faults.append(f"{library}.lib is at {point[0]} V, {point[1]} C, not {name}'s {voltage} V, "
                              f"{temperature} C")
            if not model.arcs:
                faults.append(f"{library}.lib has no timing arc")

    # CORNERS OF ONE MODE
    # Every corner has the same arcs. Clock-to-output and clock tree delays fall from the slowest
    # corner to the fastest, which a model written with several corners loaded does not do.
    names = [name for name, _, _ in corners]
    for mode in args.modes:
        slowest = models[mode, names[0]]
        for name in names[1:]:
            other = models[mode, name]
            if set(other.arcs) != set(slowest.arcs):
                faults.append(f"{mode}: arcs found at only one of {names[0]} and {name}: "
                              f"{len(set(other.arcs) ^ set(slowest.arcs))}")
        slower_faults = []
        for key, tables in slowest.arcs.items():
            if key[2] not in ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in tables:
                if not table.startswith("cell_"):
                    continue
                values = [models[mode, name].arcs.get(key, {}).get(table, [None])[0] for name in names]
                if None in values or any(slow <= fast for slow, fast in zip(values, values[1:])):
                    found = ", ".join(f"{value} ps at {name}" for name, value in zip(names, values))
                    slower_faults.append(f"{mode}: {key[0]} {key[2]} ({key[3]}) {table} is {found}")
        faults += slower_faults[:5]
        if len(slower_faults) > 5:
            faults.append(f"{mode}: {len(slower_faults) - 5} more delays that do not fall with the corner")

    # SCAN PORTS
    scan_model = models[args.scan_mode, names[0]]
    scan_pins = sorted(pin for pin in scan_model.pins if pin.startswith(("scan_in", "scan_out")))
    if not scan_pins:
        faults.append(f"{args.scan_mode}: no scan port")
    for pin in scan_pins:
        needed = {"setup_rising", "hold_rising"} if scan_model.pins[pin] == "input" else {"rising_edge"}
        found = {key[2] for key in scan_model.arcs if key[0] == pin}
        if not needed <= found:
            faults.append(f"{args.scan_mode}: {pin} has no {' or '.join(sorted(needed - found))} arc")

    # THE OTHER GRADE
    # A model characterizes cells and wires, so the functional models written at the other
    # grade's period of clk_core must be the same.
    for name in names:
        library = f"{args.design}_func_{name}"
        other = Model(os.path.join(args.other_grade, f"{library}.lib"))
        changed = differences(models["func", name], other)
        if changed:
            faults.append(f"{library}.lib differs at the other grade in {len(changed)} arcs, "
                          f"such as {changed[0]}")

    # RESULT
    for fault in faults:
        print(f"{args.design} models: {fault}")
    if faults:
        return 1
    first = args.modes[0]
    arcs = len(models[first, names[0]].arcs)
    print(f"HANDOFF {args.design} models: {len(models)} ({', '.join(args.modes)} at {', '.join(names)}), "
          f"{arcs} arcs each, delays falling from {names[0]} to {names[-1]}, "
          f"{len(scan_pins)} scan ports timed in {args.scan_mode}, functional models equal at the other grade")
    between = {name: differences(models[first, name], models[args.scan_mode, name]) for name in names}
    kinds = sorted({key[2] for changed in between.values() for key in changed})
    print(f"HANDOFF {args.design} models: arcs that differ between {first} and {args.scan_mode}: "
          + ", ".join(f"{len(changed)} at {name}" for name, changed in between.items())
          + f" ({', '.join(kinds) or 'none'})")
    for mode in args.modes:
        periods = models[mode, names[0]].minimum_period()
        for clock, period in sorted(periods.items()):
            grades = "".join(f", {'below' if period <= grade else 'above'} the {grade:g} ps grade"
                             for grade in args.grade)
            print(f"HANDOFF {args.design} models: minimum period of {clock} at {names[0]} in {mode} "
                  f"{period:.3f} ps" + (grades if clock == "clk_core" and mode == first else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
