#!/usr/bin/env python3
"""Power of a routed partition by unit and by clock group.

Reads sign-off's per-instance power table (power/instances.tsv of a partition run) and the
routed netlist that it was computed on, and prints a table in reStructuredText:

- registers: each register's own power, grouped by its unit (the first name of its
  hierarchy) and by the clock gate that it hangs on (traced back through the tree's buffers);
- clock tree: each clock buffer and clock gate, shared out over the groups of the registers
  and macros below it in proportion to their count;
- other logic: each gate, shared out over the units of the registers and macros that it
  drives, found by a forward walk that stops at registers and macros;
- macros: the SRAMs' Liberty power (the stated macro power is not in the table).

Usage: power_budget.py INSTANCES_TSV NETLIST_V [--csv OUT]
       power_budget.py --levers BEFORE_CSV [AFTER_CSV]

With --levers it sums the groups of each clock-gating lever from tables written with --csv,
with a budget of (registers + clock tree behind the group's gate) x (1 - share of cycles in
the group's window) for a tile of nine passes, and the measured saving where AFTER_CSV is
given.
"""

import argparse
import collections
import csv
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: [nets]})."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    insts = {}
    for m in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", body, re.S | re.M):
        cell, name, conns = m.group(1), m.group(2), m.group(3)
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pm in re.finditer(r"\.(\w+)\((.*?)\)(?=\s*,|\s*$)", conns, re.S):
            nets = [n.strip().lstrip("\\") for n in pm.group(2).strip("{} \n").split(",")]
            pins[pm.group(1)] = [n for n in nets if n]
        insts[name] = (cell, pins)
    return insts


def unit_of(name):
    if "." in name:
        return name.split(".")[0]
    return "partition"


# LEVERS
# Share of advance cycles inside each window for bursts of eight (nine passes of 256).
PASS = 256
TILE = 9 * PASS
LEVERS = [
    ("divider", lambda u, g: u == "u_divider", 271 / TILE),
    ("magnitude pipeline", lambda u, g: u == "u_magpow", (8 * PASS + 12) / TILE),
    ("window unit", lambda u, g: u == "u_window", (8 * PASS + 4) / TILE),
    ("accumulator contribution", lambda u, g: g == "u_accumulator.u_contrib_gate", 8 / 9),
    ("accumulator compare", lambda u, g: g == "u_accumulator.u_compare_gate", 8 / 9),
    ("SRAM holding registers", lambda u, g: ("bank" in g and g.endswith("free clock")) or "hold_gate" in g, 0.5),
]


def levers(before_csv, after_csv):
    def load(path):
        rows = {}
        for row in csv.DictReader(open(path)):
            rows[(row["unit"], row["group"])] = {k: float(v) for k, v in row.items() if k not in ("unit", "group")}
        return rows

    before = load(before_csv)
    after = load(after_csv) if after_csv else {}
    print("Lever | registers | reg mW | clock mW (behind gate) | logic mW | total mW | budget mW | after mW | saved mW")
    for name, match, duty in LEVERS:
        rows = [v for k, v in before.items() if match(*k)]
        total = sum(v["total_mw"] for v in rows)
        budget = sum(v["reg_mw"] + v["gated_clock_mw"] for v in rows) * (1 - duty)
        line = "%s | %d | %.3f | %.3f (%.3f) | %.3f | %.3f | %.2f" % (
            name, sum(v["registers"] for v in rows), sum(v["reg_mw"] for v in rows),
            sum(v["clock_mw"] for v in rows), sum(v["gated_clock_mw"] for v in rows),
            sum(v["logic_mw"] for v in rows), total, budget)
        if after:
            done = sum(v["total_mw"] for k, v in after.items() if match(*k))
            line += " | %.3f | %.3f" % (done, total - done)
        print(line)
    line = "all groups | | | | | %.3f |" % sum(v["total_mw"] for v in before.values())
    if after:
        line += " | %.3f | %.3f" % (sum(v["total_mw"] for v in after.values()),
                                    sum(v["total_mw"] for v in before.values()) - sum(v["total_mw"] for v in after.values()))
    print(line)


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--levers":
        levers(sys.argv[2], sys.argv[3] if len(sys.argv) > 3 else None)
        return
    ap = argparse.ArgumentParser()
    ap.add_argument("instances")
    ap.add_argument("netlist")
    ap.add_argument("--csv")
    args = ap.parse_args()

    power = {}
    with open(args.instances) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_budget: unexpected header in %s" % args.instances)
        for line in f:
            row = line.rstrip("\n").split("\t")
            if len(row) != 6:
                sys.exit("power_budget: unparsed line: %r" % line)
            power[row[0]] = (row[1], float(row[2]), float(row[3]), float(row[4]), float(row[5]))

    insts = read_netlist(args.netlist)
    missing = [n for n in insts if n not in power and not insts[n][0].startswith(("FILLER", "TAPCELL", "DECAP"))]
    if missing:
        sys.exit("power_budget: %d netlist instances have no power row, e.g. %s" % (len(missing), missing[:3]))

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in insts.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUTS:
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    def is_reg(cell):
        return cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))

    def is_macro(cell):
        return cell.startswith("fakeram")

    def is_gate(cell):
        return cell.startswith("ICG")

    # Clock group of every register and macro: the clock gate above it, or the free tree.
    def clock_source(name, pin):
        seen = 0
        net = insts[name][1][pin][0]
        while True:
            d = drivers.get(net)
            if d is None:
                return "free"
            cell = insts[d][0]
            if is_gate(cell):
                return d.replace(".u_icg", "")
            if not cell.startswith(("BUF", "INV", "CKINV", "HB")):
                return "free"
            net = insts[d][1]["A"][0]
            seen += 1
            if seen > 64:
                return "free"

    sinks = {}
    for name, (cell, pins) in insts.items():
        if is_reg(cell) or is_macro(cell) or is_gate(cell):
            for pin in CLOCK_PINS:
                if pin in pins:
                    src = clock_source(name, pin)
                    if is_gate(cell):
                        sinks[name] = ("clock gates", src)
                    else:
                        sinks[name] = (unit_of(name), src)

    def group_key(name):
        unit, src = sinks[name]
        if src == "free":
            # Registers of a submodule on the free clock, such as an SRAM wrapper's holding
            # register, stay apart from the rest of their unit.
            path = name.split(".")
            if len(path) > 2 and path[1].startswith("u_"):
                return (unit, "%s.%s free clock" % (path[0], path[1]))
            return (unit, "free clock")
        return (unit, src)

    # regs, tree, logic, macro, nregs, nmacro, gated leaves (part of tree), spare
    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0, 0, 0.0, 0.0])
    for name, (cell, pins) in insts.items():
        if name not in power:
            continue
        total = power[name][4]
        if is_reg(cell):
            k = group_key(name)
            table[k][0] += total
            table[k][4] += 1
        elif is_macro(cell):
            k = (unit_of(name), "macro " + name)
            table[k][3] += total
            table[k][5] += 1

    # Clock tree: share each clock cell over the sinks below it.
    def tree_sinks(name, depth=0):
        out = []
        cell, pins = insts[name]
        for pin, nets in pins.items():
            if pin not in OUTPUTS:
                continue
            for net in nets:
                for (l, lp) in loads.get(net, []):
                    lc = insts[l][0]
                    if lp in CLOCK_PINS and (is_reg(lc) or is_macro(lc)):
                        out.append(l)
                    elif lp in CLOCK_PINS and is_gate(lc):
                        out.extend(tree_sinks(l, depth + 1))
                    elif lp == "A" and lc.startswith(("BUF", "INV", "CKINV", "HB")) and depth < 64:
                        out.extend(tree_sinks(l, depth + 1))
        return out

    clock_cells = [n for n, (c, p) in insts.items()
                   if is_gate(c) or n.startswith(("clkbuf", "clkload", "clkinv", "cts"))]
    for name in clock_cells:
        below = tree_sinks(name)
        total = power[name][4]
        # A buffer behind a clock gate stops with it; the gate itself and the buffers above
        # it run on every cycle, shared by all that hangs below them.
        pins = insts[name][1]
        if not is_gate(insts[name][0]) and "A" in pins and clock_source(name, "A") != "free":
            table[group_key(below[0]) if below and below[0] in sinks else ("unassigned", "gated")][5 + 1] += total
        else:
            table[("shared", "ungated tree")][5 + 2] += 0.0
        if not below:
            table[("unassigned", "clock cell without sinks")][1] += total
            continue
        share = total / len(below)
        for s in below:
            if s in sinks and sinks[s][0] != "clock gates":
                k = group_key(s)
            else:
                k = ("partition", "free clock")
            table[k][1] += share

    # Other logic: share each gate over the registers and macros that it drives.
    memo = {}

    def reach(name, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            return collections.Counter()
        stack.add(name)
        out = collections.Counter()
        cell, pins = insts[name]
        for pin, nets in pins.items():
            if pin not in OUTPUTS:
                continue
            for net in nets:
                for (l, lp) in loads.get(net, []):
                    lc = insts[l][0]
                    if is_reg(lc) or is_macro(lc):
                        if lp in CLOCK_PINS:
                            continue
                        out[group_key(l) if l in sinks else (unit_of(l), "free clock")] += 1
                    elif is_gate(lc):
                        out[(unit_of(l), "gate enables")] += 1
                    else:
                        out.update(reach(l, stack))
        stack.discard(name)
        if not out:
            out[("partition", "ports")] = 1
        norm = sum(out.values())
        memo[name] = collections.Counter({k: v / norm for k, v in out.items()})
        return memo[name]

    sys.setrecursionlimit(100000)
    for name, (cell, pins) in insts.items():
        if name not in power or name in clock_cells:
            continue
        if is_reg(cell) or is_macro(cell) or cell.startswith(("FILLER", "TAP", "DECAP", "TIE")):
            continue
        total = power[name][4]
        if total == 0.0:
            continue
        for k, frac in reach(name, set()).items():
            table[k][2] += total * frac

    grand = sum(power[n][4] for n in power)
    rows = sorted(table.items(), key=lambda kv: -sum(kv[1][:4]))
    print("Group | registers | reg mW | clock tree mW (behind its gate) | other logic mW | macro mW | total mW")
    for (unit, group), v in rows:
        tot = sum(v[:4])
        if tot < 1e-6:
            continue
        print("%s %s | %d | %.3f | %.3f (%.3f) | %.3f | %.3f | %.3f" % (
            unit, group, v[4], v[0] * 1e3, v[1] * 1e3, v[6] * 1e3, v[2] * 1e3, v[3] * 1e3, tot * 1e3))
    print("table total %.3f mW, attributed %.3f mW" % (grand * 1e3, sum(sum(v[:4]) for v in table.values()) * 1e3))
    if args.csv:
        with open(args.csv, "w") as f:
            f.write("unit,group,registers,reg_mw,clock_mw,gated_clock_mw,logic_mw,macro_mw,total_mw\n")
            for (unit, group), v in rows:
                f.write("%s,%s,%d,%.4f,%.4f,%.4f,%.4f,%.4f,%.4f\n" % (
                    unit, group, v[4], v[0] * 1e3, v[1] * 1e3, v[6] * 1e3, v[2] * 1e3, v[3] * 1e3, sum(v[:4]) * 1e3))


if __name__ == "__main__":
    main()
