#!/usr/bin/env python3
"""Vectors for the overlap-add testbench: merged tiles in, egress beats out.

The merged samples come from a xorshift32 generator that the testbench repeats, so only
the stripe plan is stored. overlap_add_plan.mem has one line per stripe, W in bits 7:0 and
H in bits 15:8. Each tile draws its kind first (state % 5: typical, typical, full range,
high, low), then plane by plane its 256 samples in raster order. The testbench sends them
in merged order: tile row r, then output position j, column bitrev4(j).
overlap_add_out.mem holds the egress beats as 72-bit words: tdata in 63:0, tlast in 64,
tuser in 67:65, then an all-ones word.

The golden keeps partial sums per block in a dictionary, so it does not share the line
buffer's slot mapping with the RTL.
"""
import pathlib

HERE = pathlib.Path(__file__).resolve().parent
END = (1 << 72) - 1


def sat(value, low, high):
    return low if value < low else high if value > high else value


def bitrev4(i):
    return ((i & 1) << 3) | ((i & 2) << 1) | ((i & 4) >> 1) | ((i & 8) >> 3)


def overlap_add(width, height, tiles):
    """tiles[(t, g)][p] is a 16 x 16 list; returns the egress beats of the stripe."""
    beats = []
    partial = [dict() for _ in range(4)]
    for t in range(height):
        for g in range(width):
            final = []
            for p in range(4):
                tile = tiles[(t, g)][p]
                blocks = {(0, 0): (t, g), (0, 1): (t, g + 1), (1, 0): (t + 1, g), (1, 1): (t + 1, g + 1)}
                for (qr, qc), block in blocks.items():
                    old = partial[p].get(block, [0] * 64)
                    new = [sat(old[8 * r + c] + tile[8 * qr + r][8 * qc + c], -32768, 32767)
                           for r in range(8) for c in range(8)]
                    if (qr, qc) == (0, 0):
                        final.append(new)
                        partial[p].pop(block, None)
                    else:
                        partial[p][block] = new
            if t >= 1 and g >= 1:
                for i in range(64):
                    data = 0
                    for p in range(4):
                        data |= sat(final[p][i], 0, (1 << 14) - 1) << (16 * p)
                    user = 0
                    if i == 0 and g == 1:
                        user |= 2
                        if t == 1:
                            user |= 1
                    beats.append((data, int(i == 63), user))
    return beats


class Xorshift:
    def __init__(self, seed):
        self.state = seed

    def next(self):
        s = self.state
        s ^= (s << 13) & 0xFFFFFFFF
        s ^= s >> 17
        s ^= (s << 5) & 0xFFFFFFFF
        self.state = s
        return s


def random_tile(rng):
    kind = rng.next() % 5
    planes = []
    for _ in range(4):
        tile = []
        for _ in range(16):
            row = []
            for _ in range(16):
                x = rng.next()
                if kind == 2:
                    value = (x & 0xFFFF) - ((x & 0x8000) << 1)
                elif kind == 3:
                    value = 12000 + x % 20768
                elif kind == 4:
                    value = -32768 + x % 20768
                else:
                    value = -2048 + x % 14048
                row.append(value)
            tile.append(row)
        planes.append(tile)
    return planes


STRIPES = [(4, 3), (2, 2), (63, 2), (5, 4), (3, 2)]


def main():
    rng = Xorshift(0x2545F491)
    beats = []
    for width, height in STRIPES:
        tiles = {}
        for t in range(height):
            for g in range(width):
                tiles[(t, g)] = random_tile(rng)
        beats += overlap_add(width, height, tiles)

    with open(HERE / "overlap_add_plan.mem", "w") as out:
        for width, height in STRIPES:
            out.write("%04X\n" % (width | (height << 8)))
        out.write("FFFF\n")
    with open(HERE / "overlap_add_out.mem", "w") as out:
        for data, last, user in beats:
            out.write("%018X\n" % (data | (last << 64) | (user << 65)))
        out.write("%018X\n" % END)
    print("overlap_add_plan.mem: %d stripes, overlap_add_out.mem: %d beats" % (len(STRIPES), len(beats)))


main()
