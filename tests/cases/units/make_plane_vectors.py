#!/usr/bin/env python3
"""Vectors for the partition testbench tb/units/merge_plane_tb.sv.

merge_plane_feed.mem    feed beats; line 0 holds the beat count of the first stripe, line 1
                        the total, then one beat per line, from bit 0 up: sample 14,
                        tile start, frame start, last tile, reject, frames (N - 1) 3, power 4
merge_plane_expect.mem  merged samples in output order; line 0 holds the sample count of the
                        first stripe, line 1 the total, then one sample per line, from bit 0
                        up: sample 16, tile start, last tile, N - 1 of its tile 3
merge_plane_expect_reject.mem
                        the same for the reject revision, which drops the flagged frames

Two stripes: the first ends with a tile marked last, then the second starts a new run.
Tiles mix N = 2 to 8 and p = 0 to 11, smooth and noisy frames, full scale and zero tiles.
"""
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[2] / "model"))

import merge_model as model  # noqa: E402

# (N, p, kind) per tile; each stripe's last tile is marked
STRIPES = [
    [(2, 2, "noisy"), (8, 11, "full"), (3, 0, "smooth"), (2, 7, "zero")],
    [(4, 5, "smooth"), (8, 3, "noisy")],
]


def frames_of(rng, n, kind):
    """N aligned frames of one tile: a shared scene plus a little noise per frame."""
    if kind == "zero":
        return [[[0] * 16 for _ in range(16)] for _ in range(n)]
    if kind == "full":
        scene = [[rng.choice((0, model.SAMPLE_MAX)) for _ in range(16)] for _ in range(16)]
        noise = 2000
    elif kind == "smooth":
        a, b = rng.randrange(200, 4000), rng.randrange(200, 4000)
        scene = [[(a * r + b * c) // 16 + 500 for c in range(16)] for r in range(16)]
        noise = 40
    else:
        scene = [[rng.randrange(model.SAMPLE_MAX + 1) for _ in range(16)] for _ in range(16)]
        noise = 800
    frames = []
    for _ in range(n):
        frames.append([[model.sat(scene[r][c] + rng.randint(-noise, noise), 0, model.SAMPLE_MAX)
                        for c in range(16)] for r in range(16)])
    return frames


def feed_beats(frames, power, last_tile, rng):
    """Feed beats of one tile and the reject flag of each frame, set on later frames only."""
    beats = []
    rejects = []
    n = len(frames)
    for k, frame in enumerate(frames):
        reject = 1 if k > 0 and rng.random() < 0.3 else 0
        rejects.append(bool(reject))
        for r in range(16):
            for c in range(16):
                first = r == 0 and c == 0
                beat = frame[r][c]
                beat |= (1 if first and k == 0 else 0) << 14
                beat |= (1 if first else 0) << 15
                beat |= (last_tile if first and k == 0 else 0) << 16
                beat |= (reject if first else 0) << 17
                beat |= (n - 1) << 18
                beat |= power << 21
                beats.append(beat)
    return beats, rejects


def expect_samples(frames, power, last_tile, rejects=None):
    tile = model.merge_tile(frames, power, rejects)
    samples = []
    for position, (r, c) in enumerate(model.MERGED_ORDER):
        word = model.to_unsigned(tile[r][c], 16)
        word |= (1 if position == 0 else 0) << 16
        word |= last_tile << 17
        word |= (len(frames) - 1) << 18
        samples.append(word)
    return samples


def write(name, first, words, digits):
    lines = [f"{first:0{digits}x}", f"{len(words):0{digits}x}"]
    lines += [f"{word:0{digits}x}" for word in words]
    (HERE / name).write_text("\n".join(lines) + "\n")
    print(f"{name}: {len(words)} words")


def main():
    rng = random.Random(20260)
    beats = []
    samples = []
    reject_samples = []
    first_beats = first_samples = 0
    for index, stripe in enumerate(STRIPES):
        for t, (n, power, kind) in enumerate(stripe):
            last_tile = 1 if t == len(stripe) - 1 else 0
            frames = frames_of(rng, n, kind)
            tile_beats, rejects = feed_beats(frames, power, last_tile, rng)
            beats += tile_beats
            samples += expect_samples(frames, power, last_tile)
            reject_samples += expect_samples(frames, power, last_tile, rejects)
        if index == 0:
            first_beats, first_samples = len(beats), len(samples)
    write("merge_plane_feed.mem", first_beats, beats, 7)
    write("merge_plane_expect.mem", first_samples, samples, 6)
    write("merge_plane_expect_reject.mem", first_samples, reject_samples, 6)


if __name__ == "__main__":
    main()
