#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--used", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# USED SPARE FLOPS
# The patch's map from each new register to the spare flop that took it
names = {}
with open(arguments.used) as handle:
    for line in list(handle)[1:]:
        register, spare, master, _ = line.split()
        if master.startswith("SDFH"):
            names[spare] = register
if not names:
    raise SystemExit("no spare flop is used in " + arguments.used)

# The instance names go back to the registers' names, as escaped identifiers; the nets keep
# theirs.
text = open(arguments.netlist).read()
for spare, register in names.items():
    pattern = re.compile(r"^(\s*SDFH\w+\s+)%s(\s*\()" % re.escape(spare), re.M)
    text, count = pattern.subn(lambda found: "%s\\%s %s" % (found.group(1), register, found.group(2)), text)
    if count != 1:
        raise SystemExit("spare flop %s is instantiated %d times in %s" % (spare, count, arguments.netlist))
    print("renamed %s to %s" % (spare, register))
with open(arguments.out, "w") as handle:
    handle.write(text)
