#!/usr/bin/env python3

import argparse
import gzip
import hashlib
import os
import re
import sys

WIDTH = 2048                              # bits of each simulation signature
MASK = (1 << WIDTH) - 1
SCAN_FLOP = "SDFHx{drive}_ASAP7_75t_{flavor}"
PLAIN_FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$")
TIE = {0: ("TIELOx1_ASAP7_75t_R", "L"), 1: ("TIEHIx1_ASAP7_75t_R", "H")}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def plain_name(name):
    return name.strip().lstrip("\\").replace("\\", "")


# LIBERTY
# Pin directions and output functions of every cell. Cells with a flip-flop, latch, state
# table or clock gate, and the SRAMs, are taken as leaves whose outputs are not computed.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}                 # pin: function text, or None
        self.leaf = False


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        widths = {}
        type_name = None
        cell = None
        pin = None
        pin_is_bus = False
        bus_type = None
        with open_text(path) as handle:
            for line in handle:
                found = re.match(r"\s*type\s*\(\s*(\w+)\s*\)", line)
                if found:
                    type_name = found.group(1)
                    widths[type_name] = [None, None]
                    continue
                found = re.match(r"\s*bit_(from|to)\s*:\s*(\d+)", line)
                if found and type_name:
                    widths[type_name][0 if found.group(1) == "from" else 1] = int(found.group(2))
                    continue
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), Cell(found.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    pin_is_bus = found.group(1) == "bus"
                    bus_type = None
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", line) or \
                        re.match(r"\s*clock_gating_integrated_cell\s*:", line) or \
                        re.match(r"\s*type\s*:\s*ram", line):
                    cell.leaf = True
                    continue
                found = re.match(r"\s*bus_type\s*:\s*\"?(\w+)", line)
                if found and pin_is_bus:
                    bus_type = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and pin:
                    names = [pin]
                    if pin_is_bus:
                        high, low = widths[bus_type]
                        names = ["%s[%d]" % (pin, bit) for bit in range(min(high, low), max(high, low) + 1)]
                    for name in names:
                        if found.group(1) == "input" and name not in cell.inputs:
                            cell.inputs.append(name)
                        elif found.group(1) == "output":
                            cell.outputs.setdefault(name, None)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and pin and not pin_is_bus:
                    cell.outputs[pin] = found.group(1)
    for cell in cells.values():
        if any(function is None for function in cell.outputs.values()):
            cell.leaf = True
        if not cell.leaf:
            cell.evaluate = {pin: compile_function(function, cell.name) for pin, function in cell.outputs.items()}
    return cells


def compile_function(text, cell_name):
    # Liberty's ! * + ^ and parentheses as Python on signatures; a negation is taken against
    # the mask, since Python's ~ gives a negative number.
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        left = term()
        while peek() in ("+", "|", "^"):
            operator = "^" if take() == "^" else "|"
            left = "(%s %s %s)" % (left, operator, term())
        return left

    def term():
        left = factor()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, factor())
        return left

    def factor():
        token = take()
        if token == "!":
            result = "(MASK ^ %s)" % factor()
        elif token == "(":
            result = expression()
            if take() != ")":
                raise SystemExit("%s: unbalanced function %s" % (cell_name, text))
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "MASK"
        elif re.match(r"[A-Za-z_]\w*$", token):
            result = "pins[%r]" % token
        else:
            raise SystemExit("%s: cannot read function %s" % (cell_name, text))
        while peek() == "'":
            take()
            result = "(MASK ^ %s)" % result
        return result

    code = expression()
    if position != len(tokens):
        raise SystemExit("%s: cannot read function %s" % (cell_name, text))
    return eval("lambda pins, MASK=MASK: " + code)


# NETLISTS
# A flat structural netlist: instances with their pins' nets, and the ports
class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}               # name: (cell, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                  # net: (instance, pin), or (None, port)
        self.loads = {}                   # net: [(instance, pin)], (None, port) for an output
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = re.search(r"\bmodule\s+[\w$]+\s*\(.*?\)\s*;(.*)\bendmodule\b", text, re.S)
        if not body:
            raise SystemExit("%s: no module" % path)
        for statement in body.group(1).split(";"):
            statement = statement.strip()
            found = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", statement, re.S)
            if found:
                kind = found.group(1)
                for name in found.group(4).split(","):
                    name = plain_name(name)
                    if not name or kind == "wire":
                        continue
                    bits = [name]
                    if found.group(2) is not None:
                        high, low = int(found.group(2)), int(found.group(3))
                        bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                    (self.inputs if kind == "input" else self.outputs).update(bits)
                continue
            if statement.startswith("assign"):
                raise SystemExit("%s: assign statements are not read: %s" % (path, statement[:80]))
            found = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not found:
                if statement:
                    raise SystemExit("%s: not understood: %s" % (path, statement[:80]))
                continue
            cell_name, instance = found.group(1), plain_name(found.group(2))
            pins = {}
            for pin, value in re.findall(r"\.\s*([\w$]+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", found.group(3)):
                if value.startswith("{"):
                    parts = [part.strip() for part in value[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        if part:
                            pins["%s[%d]" % (pin, len(parts) - 1 - index)] = self.net_name(part)
                elif value:
                    pins[pin] = self.net_name(value)
            self.instances[instance] = (cell_name, pins)

        for port in self.inputs:
            self.driver[port] = (None, port)
        for port in self.outputs:
            self.loads.setdefault(port, []).append((None, port))
        for instance, (cell_name, pins) in self.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise SystemExit("%s: no Liberty for %s (%s)" % (path, cell_name, instance))
            for pin, net in pins.items():
                if pin in cell.outputs:
                    if net in self.driver and not net.startswith("1'b"):
                        raise SystemExit("%s: net %s has two drivers" % (path, net))
                    self.driver[net] = (instance, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((instance, pin))

    @staticmethod
    def net_name(text):
        text = text.strip()
        if re.match(r"^1'b[01]$", text):
            return text
        return plain_name(text)


# SIGNATURES
# Every net gets the values it takes in WIDTH random states of the leaves: register and
# macro outputs and input ports, each drawn from its name, so that a leaf has the same value
# in both netlists. A quarter of the states are drawn with each leaf mostly 1, and a quarter
# mostly 0, so that wide AND and OR conditions are met too. Equal signatures only point to
# candidates: a base net is taken for a new one where the two are proved equal over every
# state of their leaves, which is done where they have at most EXACT_LEAVES leaves.
EXACT_LEAVES = 18


def leaf_value(key):
    def draw(salt):
        digest = b""
        counter = 0
        while len(digest) * 8 < WIDTH:
            digest += hashlib.sha256(("%s/%s/%d" % (key, salt, counter)).encode()).digest()
            counter += 1
        return int.from_bytes(digest, "big") & MASK

    half = (1 << (WIDTH // 2)) - 1
    quarter = ((1 << (WIDTH // 4)) - 1) << (WIDTH // 2)
    top = MASK ^ half ^ quarter
    mostly_one = draw("a") | draw("b") | draw("c")
    mostly_zero = draw("d") & draw("e") & draw("f")
    return (draw("g") & half) | (mostly_one & quarter) | (mostly_zero & top)


class Cones:
    # The logic of one netlist seen from its nets back to their leaves
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.supports = {}

    def leaf_key(self, net):
        if net in ("1'b0", "1'b1"):
            return None
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "undriven:%s:%s" % (self.netlist.path, net)
        if driver[0] is None:
            return "port:" + driver[1]
        instance, pin = driver
        if self.cells[self.netlist.instances[instance][0]].leaf:
            return "leaf:%s/%s" % (instance, pin)
        return None

    def inputs(self, net):
        instance, pin = self.netlist.driver[net]
        cell_name, pins = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        return cell, pin, {name: pins.get(name, "1'b0") for name in cell.inputs}

    def evaluate(self, net, leaves, mask, memo):
        # leaves: {key: value}; a leaf that is not given evaluates through leaf_value
        if net in memo:
            return memo[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return mask
        key = self.leaf_key(net)
        if key is not None:
            result = leaves[key] if key in leaves else leaf_value(key) & mask
        else:
            memo[net] = None          # a loop shows as a failed lookup below
            cell, pin, inputs = self.inputs(net)
            values = {name: self.evaluate(source, leaves, mask, memo) for name, source in inputs.items()}
            if any(value is None for value in values.values()):
                raise SystemExit("%s: combinational loop at net %s" % (self.netlist.path, net))
            result = cell.evaluate[pin](values, MASK=mask) & mask
        memo[net] = result
        return result

    def support(self, net):
        # The leaves of a net's cone, or None past EXACT_LEAVES
        if net in self.supports:
            return self.supports[net]
        key = self.leaf_key(net)
        if net in ("1'b0", "1'b1"):
            found = frozenset()
        elif key is not None:
            found = frozenset([key])
        else:
            self.supports[net] = None
            found = frozenset()
            for source in self.inputs(net)[2].values():
                more = self.support(source)
                if more is None:
                    found = None
                    break
                found = found | more
                if len(found) > EXACT_LEAVES:
                    found = None
                    break
        self.supports[net] = found
        return found


def exhaustive(variables):
    # One value per variable over all 2^n states, as in a truth table
    size = 1 << len(variables)
    mask = (1 << size) - 1
    values = {}
    for index, key in enumerate(variables):
        width = 1 << index
        pattern = ((1 << width) - 1) << width
        span = 2 * width
        while span < size:
            pattern |= pattern << span
            span *= 2
        values[key] = pattern & mask
    return values, mask


def proved_equal(first, first_net, second, second_net):
    # True or False over every state of the leaves of both nets; None with too many leaves
    one = first.support(first_net)
    two = second.support(second_net)
    if one is None or two is None or len(one | two) > EXACT_LEAVES:
        return None
    leaves, mask = exhaustive(sorted(one | two))
    return first.evaluate(first_net, leaves, mask, {}) == second.evaluate(second_net, leaves, mask, {})


def proved_constant(cones, net):
    # 0 or 1 where the net is constant over every state of its leaves, else None
    support = cones.support(net)
    if support is None:
        return None
    leaves, mask = exhaustive(sorted(support))
    value = cones.evaluate(net, leaves, mask, {})
    return 0 if value == 0 else 1 if value == mask else None


def signatures(netlist, cells):
    cones = Cones(netlist, cells)
    values = {"1'b0": 0, "1'b1": MASK}
    sys.setrecursionlimit(100000)
    for net in list(netlist.driver) + list(netlist.loads):
        cones.evaluate(net, {}, MASK, values)
    return cones, values


# ENDPOINTS
# Pins where the logic ends: the inputs of registers, clock gates and SRAMs other than
# clocks and scan pins, and the output ports.
def endpoints(netlist, cells, skip_pins, skip_ports):
    found = {}
    for instance, (cell_name, pins) in netlist.instances.items():
        cell = cells[cell_name]
        if not cell.leaf:
            continue
        for pin in cell.inputs:
            if pin in skip_pins:
                continue
            found[(instance, pin)] = pins.get(pin, "1'b0")
    for port in netlist.outputs:
        if not any(re.match(pattern, port) for pattern in skip_ports):
            found[(None, port)] = port
    return found


# CLOCK ROOTS
# The clock gate or port behind each register's clock pin, through the tree's buffers and
# inverters
def clock_root(netlist, cells, net):
    inverted = False
    for _ in range(100):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] is None:
            return ("port", driver[1], inverted)
        instance, pin = driver
        cell_name, pins = netlist.instances[instance]
        cell = cells[cell_name]
        if cell.leaf or len(cell.inputs) != 1:
            return ("cell", instance, inverted)
        probe = {cell.inputs[0]: MASK}
        if cell.evaluate[pin](probe) & MASK == 0:
            inverted = not inverted
        net = pins[cell.inputs[0]]
    return None


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Patch that carries a new netlist's changed cones into a layout")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the new revision")
    parser.add_argument("--base", required=True, help="the netlist written from the routed base layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-pins", default="SI SE", help="pins that scan added to the base's registers")
    parser.add_argument("--inserted-ports", default="scan_out", help="output ports that scan rewired")
    parser.add_argument("--prefix", default="eco", help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="the patch, as Tcl lists")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    new = Netlist(arguments.new, cells)
    base = Netlist(arguments.base, cells)
    new_cones, new_values = signatures(new, cells)
    base_cones, base_values = signatures(base, cells)
    skip_pins = set(arguments.scan_pins.split()) | {"CLK", "clk"}
    skip_ports = [r"^%s(\[\d+\])?$" % re.escape(port) for port in arguments.inserted_ports.split()]

    # BASE NETS BY FUNCTION
    # Base nets with a signature are the candidates for a new net with the same one, the clock
    # network aside. Register outputs come first, then nets driven by logic, then the buffers
    # that repair added, then input ports, which keep their own buffers.
    clock_nets = set()
    for instance, (cell_name, pins) in base.instances.items():
        net = pins.get("CLK", pins.get("clk")) if cells[cell_name].leaf else None
        while net is not None and net not in clock_nets:
            clock_nets.add(net)
            driver = base.driver.get(net)
            if not driver or driver[0] is None:
                break
            driver_cell, driver_pins = base.instances[driver[0]]
            net = None if cells[driver_cell].leaf else driver_pins.get(cells[driver_cell].inputs[0])

    def rank(net):
        driver = base.driver.get(net)
        if driver is None or driver[0] is None:
            return 3
        cell_name = base.instances[driver[0]][0]
        cell = cells[cell_name]
        if cell.leaf:
            return 0
        if len(cell.inputs) == 1:
            return 2
        return 1

    by_value = {}
    for net, value in base_values.items():
        if net.startswith("1'b") or net in clock_nets or base.driver.get(net) is None:
            continue
        by_value.setdefault(value, []).append(net)
    for candidates in by_value.values():
        candidates.sort(key=lambda net: (rank(net), net))

    # CHANGED ENDPOINTS
    # An endpoint with a new signature has changed. One with the same signature is proved
    # unchanged where its cone is small enough; a larger one is taken as unchanged, and the
    # sign-off command's equivalence check then proves the patched netlist register by register.
    new_ends = endpoints(new, cells, skip_pins, skip_ports)
    base_ends = endpoints(base, cells, skip_pins, skip_ports)
    changed = []
    by_signature = 0
    added_registers = []
    for key, net in sorted(new_ends.items(), key=lambda item: (item[0][0] or "", item[0][1])):
        instance, pin = key
        if instance is not None and instance not in base.instances:
            if instance not in added_registers:
                added_registers.append(instance)
            continue
        if key not in base_ends:
            raise SystemExit("endpoint %s/%s of the new netlist has no pin in the base" % key)
        if new_values[net] != base_values[base_ends[key]]:
            changed.append(key)
            continue
        proof = proved_equal(new_cones, net, base_cones, base_ends[key])
        if proof is False:
            changed.append(key)
        elif proof is None:
            by_signature += 1
    removed_registers = sorted(name for name, (cell_name, _) in base.instances.items()
                               if cells[cell_name].leaf and name not in new.instances)

    # NEW REGISTERS
    # Each plain flop becomes the scan flop of its drive and threshold voltage, as the base's
    # were swapped. Its output net is made here, so that cones can use it.
    new_cells = []                        # (name, master)
    new_nets = []
    connections = []                      # (instance, pin, net, net is new)
    net_for = {}                          # net of the new netlist: net of the patched layout
    flop_clocks = []
    for register in added_registers:
        cell_name, pins = new.instances[register]
        found = PLAIN_FLOP.match(cell_name)
        if not found:
            raise SystemExit("new register %s is a %s, which has no scan twin" % (register, cell_name))
        master = SCAN_FLOP.format(drive=found.group(1), flavor=found.group(2))
        new_cells.append((register, master))
        output = pins.get("QN")
        if output is not None:
            net = "%s_%s" % (arguments.prefix, re.sub(r"[^A-Za-z0-9_]", "_", register))
            new_nets.append(net)
            net_for[output] = (net, True)
            connections.append((register, "QN", net, True))
        root = clock_root(new, cells, pins["CLK"])
        if root is None or root[2]:
            raise SystemExit("new register %s has no clock root" % register)
        flop_clocks.append((register, root[1]))

    # CONES
    # A net of the new cones is taken from the base where a base net is proved to have its
    # function, is tied where it is proved constant, and is otherwise made by a copy of its
    # driver, whose inputs are taken the same way.
    counter = [0]
    copied = {}                           # instance of the new netlist: name of its copy
    ties = {}

    def materialize(net):
        if net in net_for:
            return net_for[net]
        for candidate in by_value.get(new_values[net], []):
            if proved_equal(new_cones, net, base_cones, candidate):
                net_for[net] = (candidate, False)
                return net_for[net]
        constant = {"1'b0": 0, "1'b1": 1}.get(net, proved_constant(new_cones, net))
        if constant is not None:
            if constant not in ties:
                master, pin = TIE[constant]
                counter[0] += 1
                name = "%s_tie_%d" % (arguments.prefix, counter[0])
                made = "%s_net_%d" % (arguments.prefix, counter[0])
                new_cells.append((name, master))
                new_nets.append(made)
                connections.append((name, pin, made, True))
                ties[constant] = made
            net_for[net] = (ties[constant], True)
            return net_for[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] is None:
            raise SystemExit("net %s of the new netlist has no counterpart in the base" % net)
        instance, pin = driver
        cell_name, pins = new.instances[instance]
        if cells[cell_name].leaf:
            raise SystemExit("leaf %s/%s of the new netlist has no counterpart in the base" % (instance, pin))
        if instance not in copied:
            counter[0] += 1
            copied[instance] = "%s_%d" % (arguments.prefix, counter[0])
            new_cells.append((copied[instance], cell_name))
            for input_pin in cells[cell_name].inputs:
                source, made = materialize(pins.get(input_pin, "1'b0"))
                connections.append((copied[instance], input_pin, source, made))
        counter[0] += 1
        made = "%s_net_%d" % (arguments.prefix, counter[0])
        new_nets.append(made)
        connections.append((copied[instance], pin, made, True))
        net_for[net] = (made, True)
        return net_for[net]

    rewired = []                          # (instance or None, pin, old net, new net, new net is new)
    for register in added_registers:
        cell_name, pins = new.instances[register]
        for pin in cells[cell_name].inputs:
            if pin in skip_pins:
                continue
            source, made = materialize(pins.get(pin, "1'b0"))
            connections.append((register, pin, source, made))
    for instance, pin in changed:
        source, made = materialize(new_ends[(instance, pin)])
        rewired.append((instance, pin, base_ends[(instance, pin)], source, made))

    # DEAD LOGIC
    # Base cells whose outputs reach nothing once the endpoints are rewired, found from the
    # old nets of those endpoints backwards
    loads = {net: list(pins) for net, pins in base.loads.items()}
    for instance, pin, old, _, _ in rewired:
        loads[old] = [load for load in loads.get(old, []) if load != (instance, pin)]
    for instance, pin, source, made in connections:
        if not made:
            loads.setdefault(source, []).append((instance, pin))
    for _, _, _, source, made in rewired:
        if not made:
            loads.setdefault(source, []).append(("rewired", source))
    dead = set()
    queue = [old for _, _, old, _, _ in rewired]
    while queue:
        net = queue.pop()
        driver = base.driver.get(net)
        if driver is None or driver[0] is None or driver[0] in dead:
            continue
        instance = driver[0]
        cell_name, pins = base.instances[instance]
        cell = cells[cell_name]
        if cell.leaf:
            continue
        outputs = [pins[pin] for pin in cell.outputs if pin in pins]
        if any(load[0] not in dead for output in outputs for load in loads.get(output, [])):
            continue
        dead.add(instance)
        queue.extend(pins[pin] for pin in cell.inputs if pin in pins)

    # PATCH
    reused = sorted({source for _, _, source, made in connections if not made} |
                    {source for _, _, _, source, made in rewired if not made})
    groups = {}
    for instance, (cell_name, pins) in base.instances.items():
        if cells[cell_name].leaf and PLAIN_FLOP.match(cell_name.replace("SDFH", "DFFHQN")) and "CLK" in pins:
            root = clock_root(base, cells, pins["CLK"])
            if root:
                groups.setdefault(root[1], []).append(instance)
    with open(arguments.out, "w") as out:
        out.write("# Generated by flow/eco/netlist_patch.py from %s and %s; do not edit.\n" % (
            arguments.new, arguments.base))
        out.write("set patch_cells {\n")
        for name, master in new_cells:
            out.write("  {%s %s}\n" % (tcl_word(name), master))
        out.write("}\nset patch_nets {\n")
        for net in new_nets:
            out.write("  %s\n" % tcl_word(net))
        out.write("}\nset patch_connections {\n")
        for instance, pin, net, made in connections:
            out.write("  {%s %s %s %d}\n" % (tcl_word(instance), tcl_word(pin), tcl_word(net), made))
        out.write("}\nset patch_rewired {\n")
        for instance, pin, old, net, made in rewired:
            out.write("  {%s %s %s %s %d}\n" % (tcl_word(instance or ""), tcl_word(pin), tcl_word(old),
                                                 tcl_word(net), made))
        out.write("}\nset patch_removed {\n")
        for instance in sorted(dead):
            out.write("  %s\n" % tcl_word(instance))
        out.write("}\nset patch_flops {\n")
        for register, root in flop_clocks:
            if root not in groups:
                raise SystemExit("no register of the base is clocked from %s, the root of %s" % (root, register))
            out.write("  {%s %s {%s}}\n" % (tcl_word(register), tcl_word(root),
                                            " ".join(tcl_word(name) for name in sorted(groups[root]))))
        out.write("}\n")

    # SUMMARY
    print("PATCH endpoints: %d in the new netlist, %d changed, %d new registers, %d registers gone" % (
        len(new_ends), len(changed), len(added_registers), len(removed_registers)))
    print("PATCH %d unchanged endpoints have over %d leaves and are equal by signature alone" % (
        by_signature, EXACT_LEAVES))
    for instance, pin in changed[:20]:
        print("PATCH changed %s/%s" % (instance or "port", pin))
    if len(changed) > 20:
        print("PATCH ... and %d more changed endpoints" % (len(changed) - 20))
    for register in added_registers:
        print("PATCH new register %s" % register)
    for register in removed_registers:
        print("PATCH register %s is not in the new netlist and stays" % register)
    print("PATCH cells: %d new (%d registers), %d base nets reused, %d base cells removed" % (
        len(new_cells), len(added_registers), len(reused), len(dead)))


if __name__ == "__main__":
    main()
