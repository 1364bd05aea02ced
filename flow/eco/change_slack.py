#!/usr/bin/env python3
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True, help="the netlist patch, patch.tcl")
parser.add_argument("--used", required=True, help="the spare stage's map from new cells to spares")
parser.add_argument("--run", action="append", required=True, metavar="PERIOD=DIR",
                    help="a sign-off output folder and the clk_core period in ps that it timed")
parser.add_argument("--netlist", help="the routed netlist, to find the endpoints that each substitute reaches")
parser.add_argument("--patch-log", help="the spare stage's log, with its ECO substitute lines")
parser.add_argument("--mode", action="append", default=[], help="modes to read, func by default")
parser.add_argument("--setup-margin", type=float, default=15.0, help="least setup slack on the change, ps")
parser.add_argument("--hold-margin", type=float, default=0.0, help="least hold slack on the change, ps")
arguments = parser.parse_args()
modes = arguments.mode or ["func"]


# PATCH
# Each rewired pin is an entry {{INSTANCE} {PIN} ...} of patch_rewired, and each new register an
# entry {{NAME} {CLOCK} ...} of patch_flops.
def block(text, name):
    match = re.search(r"^set %s \{\n(.*?)^\}" % name, text, re.M | re.S)
    if not match:
        raise SystemExit("no %s in %s" % (name, arguments.patch))
    entries = []
    for line in match.group(1).splitlines():
        if not line.strip():
            continue
        entry = re.match(r"\s*\{\{([^{}]+)\} \{([^{}]+)\}", line)
        if not entry:
            raise SystemExit("unparsed %s entry in %s: %s" % (name, arguments.patch, line[:80]))
        entries.append(entry.groups())
    return entries


patch = open(arguments.patch).read()
rewired = ["%s/%s" % entry for entry in block(patch, "patch_rewired")]
flops = [entry[0] for entry in block(patch, "patch_flops")]

# The new registers are spare flops under their spare names.
spare_of = {}
with open(arguments.used) as used:
    header = used.readline().split()
    if header != ["cell", "spare", "master", "distance_um"]:
        raise SystemExit("unexpected header in %s: %s" % (arguments.used, " ".join(header)))
    for line in used:
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit("unparsed line in %s: %s" % (arguments.used, line.strip()))
        spare_of[fields[0]] = fields[1]
missing = [flop for flop in flops if flop not in spare_of]
if missing:
    raise SystemExit("no spare for the new registers %s" % " ".join(missing))
registers = [spare_of[flop] for flop in flops]
ends = set(rewired) | {register + "/D" for register in registers}


# SUBSTITUTES
# Each substitute's output is followed through logic to the register, clock gate and macro pins
# that it reaches. The slack at those pins is that of their worst path, so it bounds every path
# through the substitute.
OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK", "L", "H"}
ENDPOINT_CELLS = re.compile(r"^(SDF|DFF|ICG|fakeram)")


def read_netlist(path):
    cells = {}
    loads = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    if not cells:
        raise SystemExit("no cells in %s" % path)
    return cells, loads


def reached(cells, loads, start):
    ends = set()
    seen = set()
    nets = [start]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if ENDPOINT_CELLS.match(cell):
                ends.add("%s/%s" % (name, pin))
                continue
            outputs = [pins[output] for output in OUTPUT_PINS if output in pins]
            if not outputs:
                raise SystemExit("no output pin known for %s (%s)" % (name, cell))
            nets.extend(outputs)
    return ends


substitutes = []
if arguments.netlist or arguments.patch_log:
    if not (arguments.netlist and arguments.patch_log):
        raise SystemExit("--netlist and --patch-log go together")
    cells, loads = read_netlist(arguments.netlist)
    for line in open(arguments.patch_log):
        if not line.startswith("ECO substitute "):
            continue
        fields = line.split()
        if len(fields) < 6 or fields[4] != "as":
            raise SystemExit("unparsed substitute line in %s: %s" % (arguments.patch_log, line.strip()))
        new_cell, kind, spare, master = fields[2], fields[3], fields[5], fields[6]
        if spare not in cells or "Y" not in cells[spare][1]:
            raise SystemExit("substitute %s has no output in %s" % (spare, arguments.netlist))
        substitute_ends = reached(cells, loads, cells[spare][1]["Y"])
        if not substitute_ends:
            raise SystemExit("substitute %s reaches no register" % spare)
        substitutes.append((new_cell, kind.split("_ASAP7")[0], spare, master.split("_ASAP7")[0], substitute_ends))
    if not substitutes:
        raise SystemExit("no ECO substitute line in %s" % arguments.patch_log)

# SLACK TABLES
# Sign-off's timer writes one row for each timing check at each endpoint, with the slack of its
# worst path in ns and that path's start pin.
def read_slacks(path):
    if not os.path.isfile(path):
        raise SystemExit("no timing table %s" % path)
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise SystemExit("unparsed slack row in %s: %s" % (path, line.strip()))
            try:
                slack_ps = float(fields[4]) * 1000.0
            except ValueError:
                raise SystemExit("unparsed slack in %s: %s" % (path, line.strip()))
            rows.append((fields[2], slack_ps, fields[5], fields[6]))
    if not rows:
        raise SystemExit("no slack rows in %s" % path)
    return rows


def worst(rows, check, end_pins=None, start_registers=None):
    found = {}
    for role, slack_ps, end, start in rows:
        if role != check:
            continue
        if end_pins is not None and end not in end_pins:
            continue
        if start_registers is not None and start.split("/")[0] not in start_registers:
            continue
        if end not in found or slack_ps < found[end][0]:
            found[end] = (slack_ps, start)
    return found


failed = False
print("CHANGE %d rewired pins and %d new registers (%s)" % (len(rewired), len(registers), " ".join(registers)))
for run in arguments.run:
    period, _, folder = run.partition("=")
    for mode in modes:
        for check, corner, margin in (("setup", "SS", arguments.setup_margin), ("hold", "FF", arguments.hold_margin)):
            rows = read_slacks(os.path.join(folder, "timing", mode, corner, "sta.tsv"))
            into = worst(rows, check, end_pins=ends)
            absent = sorted(ends - set(into))
            if absent:
                print("FAIL: %s ps %s %s at %s has no row for %d of the change's endpoints, such as %s" % (
                    period, mode, check, corner, len(absent), absent[0]))
                failed = True
                continue
            end, (slack_ps, start) = min(into.items(), key=lambda item: item[1][0])
            out_of = worst(rows, check, start_registers=set(registers))
            if out_of:
                _, (from_ps, _) = min(out_of.items(), key=lambda item: item[1][0])
                from_text = "%+.1f ps on the worst paths that start at the new registers" % from_ps
            else:
                from_text = "no endpoint's worst path starts at the new registers"
            print("CHANGE %s ps, %s %s at %s: %+.1f ps into the change (%s from %s), %s" % (
                period, mode, check, corner, slack_ps, end, start, from_text))
            through = []
            for new_cell, kind, spare, master, substitute_ends in substitutes:
                rows_reached = worst(rows, check, end_pins=substitute_ends)
                if not rows_reached:
                    print("FAIL: %s ps %s %s at %s has no row for the endpoints of substitute %s" % (
                        period, mode, check, corner, spare))
                    failed = True
                    continue
                end_reached, (slack_reached, _) = min(rows_reached.items(), key=lambda item: item[1][0])
                through.append(slack_reached)
                print("SUBSTITUTE %s ps, %s %s at %s: %s %s as %s %s, %+.1f ps at %s" % (
                    period, mode, check, corner, new_cell, kind, spare, master, slack_reached, end_reached))
            lowest = min([slack_ps] + [value[0] for value in out_of.values()] + through)
            if lowest < margin:
                print("FAIL: %s ps %s %s at %s keeps %+.1f ps on the change, under %.1f ps" % (
                    period, mode, check, corner, lowest, margin))
                failed = True
sys.exit(1 if failed else 0)
