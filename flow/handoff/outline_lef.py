#!/usr/bin/env python3

import argparse
import re
import sys


def tech_layers(path):
    with open(path) as handle:
        return re.findall(r"^LAYER\s+(\S+)", handle.read(), re.M)


def read_outline(path):
    points = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                x, y = line.split()
                points.append((float(x), float(y)))
    if len(points) < 4:
        raise SystemExit(f"{path}: an outline needs four corners or more")
    return points


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description="Cut a block's abstract LEF to its rectilinear outline")
    parser.add_argument("--lef", required=True, help="abstract with obstructions over the bounding box")
    parser.add_argument("--outline", required=True, help="corners of the die in um, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-layer", required=True, help="highest layer that the block uses")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layers = tech_layers(args.tech_lef)
    if args.top_layer not in layers:
        raise SystemExit(f"{args.top_layer} is no layer of {args.tech_lef}")
    free = set(layers[layers.index(args.top_layer) + 1:])

    outline = read_outline(args.outline)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    box = f"RECT 0 0 {number(width)} {number(height)} ;"
    polygon = "POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in outline) + " ;"

    with open(args.lef) as handle:
        lines = handle.read().splitlines()

    # SIZE
    sizes = [line for line in lines if line.strip().startswith("SIZE ")]
    if len(sizes) != 1 or sizes[0].split()[1:4] != [number(width), "BY", number(height)]:
        raise SystemExit(f"{args.lef}: SIZE {sizes} is not the outline's box "
                         f"{number(width)} x {number(height)}")

    # OBSTRUCTIONS
    # Every layer's obstruction must be the whole box, which the polygon then replaces. Layers
    # above the block's own are left free for the routing above it.
    out = []
    in_obs = False
    layer = None
    kept = []
    dropped = []
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
            out.append(line)
            continue
        if in_obs and words[:1] == ["END"]:
            in_obs = False
            out.append(line)
            continue
        if not in_obs:
            out.append(line)
            continue
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in free:
                dropped.append(layer)
            else:
                kept.append(layer)
                out.append(line)
            continue
        if " ".join(words) != " ".join(box.split()):
            raise SystemExit(f"{args.lef}: obstruction on {layer} is not the whole box: {line.strip()}")
        if layer not in free:
            indent = line[:len(line) - len(line.lstrip())]
            out.append(indent + polygon)

    if not kept:
        raise SystemExit(f"{args.lef}: no obstruction left below {args.top_layer}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"outline: {len(outline)} corners on {len(kept)} layers ({kept[0]} to {kept[-1]}), "
          f"free above {args.top_layer}: {' '.join(dropped) or 'none'}")


if __name__ == "__main__":
    sys.exit(main())
