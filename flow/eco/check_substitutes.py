#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--suffix", default="_ASAP7_75t_R")
arguments = parser.parse_args()


# TABLE
def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or any("=" not in word for word in words[2:]):
            raise SystemExit("%s:%d: unparsed line: %s" % (path, number, line.strip()))
        pins = dict(word.split("=", 1) for word in words[2:])
        rows.append((number, words[0], words[1], pins))
    return rows


# LIBERTY
def read_cells(paths, names):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(found.start(), found.group(1)) for found in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in names or name in cells:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            cells[name] = parse_cell(text[start:end])
    return cells


def parse_cell(body):
    cell = {"inputs": [], "outputs": {}, "next_state": None, "clocked_on": None}
    pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
    for index, found in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(body)
        group = body[found.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", group).group(1)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", group)
        if direction == "input":
            cell["inputs"].append(found.group(1))
        elif direction == "output":
            cell["outputs"][found.group(1)] = function.group(1) if function else None
    flop = re.search(r"\bff\s*\(([^)]*)\)\s*\{(.*?)\}", body, re.S)
    if flop:
        cell["next_state"] = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(2)).group(1)
        cell["clocked_on"] = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(2)).group(1)
    return cell


# FUNCTIONS
# Liberty's operators: ! (not), * or & (and), + or | (or), ^ (xor), with and binding before
# or and xor
def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*&+|^()01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError("unbalanced brackets in " + expression)
            return value
        if token in ("0", "1"):
            return token == "1"
        return values[token]

    def both():
        value = primary()
        while peek() in ("*", "&"):
            take()
            value = primary() and value
        return value

    def either():
        value = both()
        while peek() in ("+", "|", "^"):
            operator = take()
            other = both()
            value = (value or other) if operator in ("+", "|") else (value != other)
        return value

    value = either()
    if position != len(tokens):
        raise ValueError("unparsed end of " + expression)
    return value


def check(row, cells):
    number, cell_name, spare_name, pins = row
    cell = cells.get(cell_name + arguments.suffix)
    spare = cells.get(spare_name + arguments.suffix)
    if cell is None or spare is None:
        return "no Liberty cell %s" % (cell_name if cell is None else spare_name)
    if set(cell["outputs"]) != set(spare["outputs"]):
        return "outputs %s against %s" % (sorted(spare["outputs"]), sorted(cell["outputs"]))
    if set(pins) != set(spare["inputs"]):
        return "the line names %s, the spare's inputs are %s" % (sorted(pins), sorted(spare["inputs"]))
    for source in pins.values():
        if source not in cell["inputs"] and source not in ("0", "1"):
            return "%s is no input of %s" % (source, cell_name)
    if (cell["next_state"] is None) != (spare["next_state"] is None):
        return "one of the two is a flop"
    if cell["next_state"] is not None:
        if pins.get(spare["clocked_on"]) != cell["clocked_on"]:
            return "the clocks differ"
        functions = [(cell["next_state"], spare["next_state"])]
        if any(cell["outputs"][name] != spare["outputs"][name] for name in cell["outputs"]):
            return "the outputs' states differ"
    else:
        functions = [(cell["outputs"][name], spare["outputs"][name]) for name in cell["outputs"]]
    for bits in itertools.product((False, True), repeat=len(cell["inputs"])):
        values = dict(zip(cell["inputs"], bits))
        spare_values = {pin: (source == "1" if source in ("0", "1") else values[source])
                        for pin, source in pins.items()}
        for wanted, given in functions:
            if evaluate(wanted, values) != evaluate(given, spare_values):
                return "differs where %s" % " ".join("%s=%d" % (pin, bit) for pin, bit in values.items())
    return None


rows = read_table(arguments.table)
cells = read_cells(arguments.liberty, {name + arguments.suffix for row in rows for name in row[1:3]})
failed = 0
for row in rows:
    problem = check(row, cells)
    if problem:
        print("SUBSTITUTE line %d, %s as %s: %s" % (row[0], row[1], row[2], problem))
        failed += 1
print("SUBSTITUTES %d lines, %d exact, %d not" % (len(rows), len(rows) - failed, failed))
sys.exit(1 if failed or not rows else 0)
