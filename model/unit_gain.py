"""Unit-gain error of the reference model, the figures in the specification's Scaling section.

Identical frames go in, so the merge should return the windowed tile (one tile) or the image
(the interior of a stripe). The errors come from the arithmetic rules alone.

- Tiles: samples uniform over 0 to 16383, N uniform over 2 to 8, p uniform over 0 to 11. The
  error is the merged sample less the windowed sample, over all 256 samples of each tile.
- Stripes: 4 x 3 tiles of a smooth image per plane (a slope and +-300 noise, as the model's
  stripe test draws), the same N and p rules, pushed through the Engine. The error is the
  egress sample less the image sample, over the 6 interior blocks and all four planes.

Each item has its own seed (seed * 1,000,003 + index), so the figures do not depend on --jobs.
Usage: python3 unit_gain.py [--tiles 20000] [--stripes 300] [--seed 1] [--jobs 4]
"""

import argparse
import multiprocessing
import random

import merge_model as model

WIDTH, HEIGHT = 4, 3


def item_rng(seed, kind, index):
    return random.Random((seed * 1000003 + index) * 2 + kind)


def tile_errors(args):
    seed, index = args
    rng = item_rng(seed, 0, index)
    tile = [[rng.randint(0, model.SAMPLE_MAX) for _ in range(16)] for _ in range(16)]
    frames = rng.randint(2, 8)
    power = rng.randint(0, 11)
    merged = model.merge_tile([tile] * frames, power)
    errors = [merged[r][c] - model.window_sample(tile[r][c], r, c)
              for r in range(16) for c in range(16)]
    return max(abs(e) for e in errors), sum(abs(e) for e in errors), sum(e * e for e in errors)


def smooth_image(rng, rows, cols):
    base = rng.randint(2000, 12000)
    return [[min(model.SAMPLE_MAX, max(0, base + 40 * r - 30 * c + rng.randint(-300, 300)))
             for c in range(cols)] for r in range(rows)]


def stripe_errors(args):
    seed, index = args
    rng = item_rng(seed, 1, index)
    images = [smooth_image(rng, 8 * HEIGHT + 8, 8 * WIDTH + 8) for _ in range(4)]
    frames = rng.randint(2, 8)
    power = rng.randint(0, 11)
    engine = model.Engine()
    engine.push_ingress(*model.config_beat(frames, power, WIDTH, HEIGHT))
    for t in range(HEIGHT):
        for g in range(WIDTH):
            tile = [[row[8 * g:8 * g + 16] for row in images[plane][8 * t:8 * t + 16]]
                    for plane in range(4)]
            for beat in model.tile_beats([[tile[plane]] * frames for plane in range(4)]):
                engine.push_ingress(*beat)
    beats = engine.egress()
    if len(beats) != 64 * (WIDTH - 1) * (HEIGHT - 1):
        raise RuntimeError(f"stripe {index}: {len(beats)} egress beats")
    worst = total = count = 0
    for number in range((WIDTH - 1) * (HEIGHT - 1)):
        b, j = divmod(number, WIDTH - 1)
        for i in range(64):
            data = beats[64 * number + i][0]
            r, c = divmod(i, 8)
            for plane in range(4):
                got = (data >> (16 * plane)) & 0xFFFF
                error = abs(got - images[plane][8 * (b + 1) + r][8 * (j + 1) + c])
                worst = max(worst, error)
                total += error
                count += 1
    return worst, total, count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tiles", type=int, default=20000)
    parser.add_argument("--stripes", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    opts = parser.parse_args()

    with multiprocessing.Pool(opts.jobs) as pool:
        tiles = pool.map(tile_errors, [(opts.seed, i) for i in range(opts.tiles)], chunksize=50)
        stripes = pool.map(stripe_errors, [(opts.seed, i) for i in range(opts.stripes)])

    samples = 256 * len(tiles)
    worst = max(t[0] for t in tiles)
    print(f"tiles: {len(tiles)}, seed {opts.seed}")
    print(f"  largest error {worst} LSB, mean absolute {sum(t[1] for t in tiles) / samples:.2f},"
          f" rms {(sum(t[2] for t in tiles) / samples) ** 0.5:.2f}")
    for limit in range(7, worst):
        above = sum(1 for t in tiles if t[0] > limit)
        print(f"  tiles above {limit} LSB: {above} ({100 * above / len(tiles):.2f}%)")
    print(f"stripes: {len(stripes)} of {WIDTH} x {HEIGHT} tiles, seed {opts.seed}")
    print(f"  largest interior error {max(s[0] for s in stripes)} LSB, mean absolute"
          f" {sum(s[1] for s in stripes) / sum(s[2] for s in stripes):.2f}")


if __name__ == "__main__":
    main()
