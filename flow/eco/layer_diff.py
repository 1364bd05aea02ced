#!/usr/bin/env python3
import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("revision")
parser.add_argument("--names", help="KLayout layer properties, for the layers' names")
arguments = parser.parse_args()

# LAYER NAMES
names = {}
if arguments.names:
    text = open(arguments.names).read()
    for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", text):
        names[(int(layer), int(datatype))] = name


def layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# EACH LAYER
# The two tops flattened, XORed layer by layer
base = db.Layout()
base.read(arguments.base)
revision = db.Layout()
revision.read(arguments.revision)
base_layers = layers(base)
revision_layers = layers(revision)
for key in sorted(set(base_layers) | set(revision_layers)):
    first = db.Region(base.top_cell().begin_shapes_rec(base_layers[key])) if key in base_layers else db.Region()
    second = db.Region(revision.top_cell().begin_shapes_rec(revision_layers[key])) \
        if key in revision_layers else db.Region()
    difference = first ^ second
    area = difference.area() * base.dbu * base.dbu
    print("LAYER %d/%d %-14s %s%s" % (key[0], key[1], names.get(key, ""),
                                      "differs" if not difference.is_empty() else "same",
                                      " (%.1f um2 of XOR)" % area if not difference.is_empty() else ""))
