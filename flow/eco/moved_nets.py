#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="the base's final DEF")
parser.add_argument("revision", help="the revision's DEF")
arguments = parser.parse_args()


# NETS
# Each net of the NETS section as its pins, its use and its routing, with the coordinates of
# each path as written
def read_nets(path):
    text = open(path).read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise SystemExit("no NETS section in " + path)
    nets = {}
    for entry in text[start.end():end.start()].split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if not entry.startswith("- "):
            raise SystemExit("unparsed net in %s: %s" % (path, entry[:80]))
        name = entry.split()[1]
        head, _, routing = entry.partition(" + ROUTED ")
        pins = sorted(re.findall(r"\( (\S+ \S+) \)", head.split(" + ")[0]))
        routes = sorted(path.strip() for path in routing.split(" NEW ")) if routing else []
        nets[name] = (pins, "+ USE CLOCK" in head, routes)
    return nets


base = read_nets(arguments.base)
revision = read_nets(arguments.revision)

# COMPARISON
changed = [name for name in revision if name not in base or revision[name][0] != base[name][0]]
moved = [name for name in revision if name in base and revision[name][0] == base[name][0]
         and revision[name][2] != base[name][2]]
clock_moved = [name for name in moved if revision[name][1] or base[name][1]]
gone = [name for name in base if name not in revision]

print("NETS %d in the base, %d in the revision, %d new, %d gone" % (
    len(base), len(revision), len([name for name in revision if name not in base]), len(gone)))
print("NETS %d with other pins, %d of them with other wires" % (
    len(changed), len([name for name in changed if name not in base or revision[name][2] != base[name][2]])))
print("NETS %d with the same pins and other wires, %d of them clock nets" % (len(moved), len(clock_moved)))
for name in moved:
    print("MOVED %s%s" % (name, " (clock)" if name in clock_moved else ""))
if moved:
    print("FAIL: wires moved on nets whose pins did not change")
    sys.exit(1)
