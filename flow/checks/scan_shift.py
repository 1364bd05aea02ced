#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = None                # of the items listed for it
        self.invert = None
        self.items = []                   # ("flop", name) or ("partition", instance, chain)
        self.positions = []


# CHAIN DESCRIPTION
# The layout's stitch stage writes a table, one flop a line from the scan input on, under a
# comment for each chain with its length and the inversion at its output:
#
#   # chain 0 from scan_in[0] to scan_out[0], 1340 flops, inversion at the output 0
#   0 0 u_row.product_re_low\[27\]$_DFF_P_ 0
#
# A description may also name the partitions' chains where they join:
#
#   chain 0 length 5376 invert 0
#   flop u_ingress_skid.entry_valid[0]$_SDFF_PN0_
#   partition u_plane0 chain 0
#
# Length and inversion describe what the chain lists. Inversion 1 means that scan_out shows
# the complement of what was shifted in.
def read_chains(path):
    chains = {}
    problems = []

    def chain(index):
        return chains.setdefault(index, Chain(index))

    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            header = re.match(r"^#\s*chain (\d+) from \S+ to \S+, (\d+) flops, inversion at the output ([01])", line)
            if header:
                found = chain(int(header.group(1)))
                found.length, found.invert = int(header.group(2)), int(header.group(3))
                continue
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "chain" and len(words) >= 2 and len(words) % 2 == 0:
                current = chain(int(words[1]))
                fields = dict(zip(words[2::2], words[3::2]))
                current.length = int(fields["length"]) if "length" in fields else None
                current.invert = int(fields["invert"]) if "invert" in fields else None
            elif words[0] == "flop" and len(words) == 2 and current is not None:
                current.items.append(("flop", simulation.plain_name(words[1])))
            elif words[0] == "partition" and len(words) == 4 and words[2] == "chain" and current is not None:
                current.items.append(("partition", words[1], int(words[3])))
            elif len(words) == 4 and words[0].isdigit() and words[1].isdigit():
                found = chain(int(words[0]))
                found.positions.append((int(words[1]), simulation.plain_name(words[2])))
            else:
                problems.append("%s:%d: not understood: %s" % (path, number, line.strip()))

    for found in chains.values():
        for position, (expected, name) in enumerate(sorted(found.positions)):
            if position != expected:
                problems.append("%s: chain %d has no flop at position %d" % (path, found.index, position))
                break
        found.items += [("flop", name) for _, name in sorted(found.positions)]
        if found.length is None or found.invert is None:
            problems.append("%s: chain %d has no length or inversion" % (path, found.index))
    return chains, problems


def join_partitions(chains, instances, partition_module, partition_chains):
    # The top's chain k runs through chain k of every partition, in the order of their names,
    # after the top's own flops. A description that names no partition gets them so.
    partitions = sorted(name for name, cell in instances.items() if cell == partition_module)
    for chain in chains.values():
        named = any(item[0] == "partition" or "/" in item[1] for item in chain.items)
        if named or chain.index not in partition_chains:
            continue
        for instance in partitions:
            segment = partition_chains[chain.index]
            chain.items.append(("partition", instance, chain.index))
            chain.length = (chain.length or 0) + (segment.length or 0)
            chain.invert = (chain.invert or 0) ^ (segment.invert or 0)
        print("top chain %d: the top's own flops, then chain %d of %s" % (
            chain.index, chain.index, ", ".join(partitions)))


def expand(chain, partition_chains):
    flops = []
    for item in chain.items:
        if item[0] == "flop":
            flops.append(item[1])
        elif partition_chains and item[2] in partition_chains:
            flops += ["%s/%s" % (item[1], name) for name in expand(partition_chains[item[2]], None)]
    return flops


def check_description(label, chains, instances, width, partition_chains, partition_module):
    # The description must hold every scan flop of its own netlist once, and add up to its lengths.
    problems = []
    if sorted(chains) != list(range(width or 0)):
        problems.append("%s: chains %s, scan_in has %s bits" % (label, sorted(chains), width))

    partitions = {name for name, cell in instances.items() if cell == partition_module}
    scan_flops = {name for name, cell in instances.items() if SCAN_FLOP.match(cell)}
    listed = {}
    used_segments = set()
    for chain in chains.values():
        count = 0
        for item in chain.items:
            if item[0] == "flop" and "/" in item[1] and item[1].split("/")[0] in partitions:
                count += 1
            elif item[0] == "flop":
                count += 1
                listed[item[1]] = listed.get(item[1], 0) + 1
                if item[1] not in scan_flops:
                    problems.append("%s chain %d: %s is no scan flop of the netlist" % (label, chain.index, item[1]))
            else:
                _, instance, index = item
                if instance not in partitions:
                    problems.append("%s chain %d: no partition instance %s" % (label, chain.index, instance))
                elif partition_chains is None or index not in partition_chains:
                    problems.append("%s chain %d: %s has no chain %d" % (label, chain.index, instance, index))
                else:
                    count += partition_chains[index].length or 0
                if (instance, index) in used_segments:
                    problems.append("%s: %s chain %d joined twice" % (label, instance, index))
                used_segments.add((instance, index))
        if chain.length is not None and count != chain.length:
            problems.append("%s chain %d: length %d, but %d flops are listed" % (
                label, chain.index, chain.length, count))

    twice = sorted(name for name, times in listed.items() if times > 1)
    missing = sorted(scan_flops - set(listed))
    if twice:
        problems.append("%s: %d flops listed more than once, such as %s" % (label, len(twice), twice[0]))
    if missing:
        problems.append("%s: %d of %d scan flops are in no chain, such as %s" % (
            label, len(missing), len(scan_flops), missing[0]))
    print("%s: %d chains, %d scan flops in the netlist, %d listed" % (label, len(chains), len(scan_flops), len(listed)))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a level's netlist")
    parser.add_argument("--level", choices=("plane", "top"), required=True)
    parser.add_argument("--module", required=True, help="the level's module")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-module")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-chains")
    parser.add_argument("--cell-models", required=True, help="the kit's folder of cell models")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    inputs = [arguments.netlist, arguments.chains] + arguments.macro_model
    if arguments.level == "top":
        inputs += [arguments.partition_netlist, arguments.partition_chains]
    if not simulation.require(inputs):
        simulation.finish("SCAN CHECK %s" % arguments.level, False)

    # DESCRIPTION AGAINST THE NETLISTS
    chains, problems = read_chains(arguments.chains)
    modules = simulation.read_modules(arguments.netlist)
    instances = modules.get(arguments.module, {})
    width = simulation.port_width(arguments.netlist, arguments.module, "scan_in")
    partition_chains = None
    if arguments.level == "top":
        partition_chains, more = read_chains(arguments.partition_chains)
        problems += more
        partition = simulation.read_modules(arguments.partition_netlist).get(arguments.partition_module, {})
        partition_width = simulation.port_width(arguments.partition_netlist, arguments.partition_module, "scan_in")
        problems += check_description(arguments.partition_module, partition_chains, partition, partition_width, None, None)
        join_partitions(chains, instances, arguments.partition_module, partition_chains)
    problems += check_description(arguments.module, chains, instances, width, partition_chains, arguments.partition_module)
    for problem in problems:
        print("FAIL  " + problem)

    # SHIFT
    cells = simulation.write_cell_models(arguments.cell_models, os.path.join(arguments.out, "cells"))
    netlists = [arguments.netlist]
    if arguments.level == "top":
        netlists.insert(0, arguments.partition_netlist)
    bench = "tests/scan/%s_scan_tb.sv" % arguments.level
    files = [cells] + arguments.macro_model + netlists + ["tests/scan/scan_check.sv", bench]
    plusargs = []
    for chain in chains.values():
        plusargs.append("+chain%d_length=%d" % (chain.index, chain.length or 0))
        plusargs.append("+chain%d_invert=%d" % (chain.index, chain.invert or 0))
    code, log, log_path = simulation.run_simulation(
        files, plusargs, "%s_scan_tb" % arguments.level, True, arguments.out, "shift")
    for line in log.splitlines():
        if line.startswith(("chain ", "SCAN ")):
            print(line)
        found = re.match(r"chain (\d+): the pattern never appears at scan_out; first known value at cycle (\d+)", line)
        if found and int(found.group(1)) in chains and int(found.group(2)) >= 0:
            # Values shifted in from a constant reach scan_out after as many cycles as flops follow it.
            chain = chains[int(found.group(1))]
            flops = expand(chain, partition_chains)
            position = len(flops) - 1 - int(found.group(2))
            if 0 <= position < len(flops):
                print("chain %d: known values start at flop %d of %d (%s), whose scan input is cut or constant" % (
                    chain.index, position, len(flops), flops[position]))
    shifted = code == 0 and "SCAN PASS" in log and "SCAN FAIL" not in log
    if not shifted:
        print("simulation log: %s (exit %d)" % (log_path, code))

    simulation.finish("SCAN CHECK %s" % arguments.level, shifted and not problems)


if __name__ == "__main__":
    main()
