#!/usr/bin/env python3
"""Stalls that the top-level bench's runs meet at each clock window's first and last slot.

Builds the design's bench with the gate monitor bound into every partition, runs each of the
design's bench runs and tabulates the monitor's counts of plane 0. A run that fails, a
monitor that reports an error and partitions that disagree all fail the script.
"""
import argparse
import concurrent.futures
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_build  # noqa: E402

GROUPS = ("window", "magpow", "divider", "contrib", "compare")
EDGES = ("first", "last")
STALLS = re.compile(r"^GATE STALLS (\S+) (\w+) first (\d+) (\d+) (\d+) last (\d+) (\d+) (\d+)$")
PASSES = re.compile(r"^GATE PASSES (\S+) forward (\d+) last_frame (\d+) stalled (\d+) (\d+) errors (\d+)$")


def parse(text):
    """Counts by instance: {instance: {"passes": (...), (group, edge): (cycles, ready, feed)}}."""
    found = {}
    for line in text.splitlines():
        match = STALLS.match(line.strip())
        if match:
            numbers = [int(value) for value in match.groups()[2:]]
            counts = found.setdefault(match.group(1).rsplit(".", 1)[0], {})
            counts[(match.group(2), "first")] = tuple(numbers[:3])
            counts[(match.group(2), "last")] = tuple(numbers[3:])
            continue
        match = PASSES.match(line.strip())
        if match:
            found.setdefault(match.group(1).rsplit(".", 1)[0], {})["passes"] = tuple(
                int(value) for value in match.groups()[1:])
    return found


def judge(name, code, text):
    """Plane 0's counts of one run, or a list of problems."""
    problems = []
    if not bench_build.bench_passed(code, text):
        problems.append("bench run failed (exit %s)" % code)
    found = parse(text)
    planes = sorted(instance for instance in found if ".u_plane" in instance)
    if len(planes) != 4:
        problems.append("monitor counts of %d partitions, expected 4" % len(planes))
        return None, problems
    for instance in planes:
        counts = found[instance]
        missing = [key for key in [(group, edge) for group in GROUPS for edge in EDGES] + ["passes"]
                   if key not in counts]
        if missing:
            problems.append("%s: no count for %s" % (instance, missing))
        elif counts["passes"][4] != 0:
            problems.append("%s: %d monitor errors" % (instance, counts["passes"][4]))
    if not problems and any(found[instance] != found[planes[0]] for instance in planes):
        problems.append("partitions disagree")
    return (found[planes[0]] if not problems else None), problems


def cell(counts):
    cycles, ready, feed = counts
    if cycles == 0:
        return "0"
    return "%d (%d+%d)" % (cycles, ready, feed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/merge_engine.json")
    parser.add_argument("--out", default="build/gates/stalls")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    rtl, design = bench_build.design_rtl(args.design)
    bench = design["bench"]
    files = rtl + bench_build.expand(bench["files"]) + bench_build.expand(bench_build.MONITOR_FILES)
    out = os.path.join(bench_build.ROOT, args.out)
    binary = bench_build.verilate(files, bench["top"], out)
    if binary is None:
        return 1

    period = design["clocks"][0]["period_ns"]
    runs = [(",".join(word[1:] for word in words.split()), words.split() + ["+period_ns=%g" % period])
            for words in bench["plusargs"]]

    def one_run(run):
        name, plusargs = run
        log = os.path.join(out, "run.%s.log" % name)
        code, text = bench_build.run_binary(binary, plusargs, log, args.timeout)
        return name, judge(name, code, text)

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(pool.map(one_run, runs))

    failed = False
    for name, _ in runs:
        counts, problems = results[name]
        for problem in problems:
            print("FAIL %s: %s" % (name, problem))
            failed = True
    if failed:
        return 1

    # TABLE
    # A cell gives the stalled cycles and, in parentheses, the stalls that merged_ready and an
    # empty feed buffer began.
    names = [name for name, _ in runs]
    rows = []
    for group in GROUPS:
        for edge in EDGES:
            rows.append((group, edge, [results[name][0][(group, edge)] for name in names]))
    with open(os.path.join(out, "stalls.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "edge", "run", "cycles", "ready_stalls", "feed_stalls"])
        for group, edge, counts in rows:
            for name, values in zip(names, counts):
                writer.writerow([group, edge, name] + list(values))

    print("%-22s %s" % ("run", "forward passes, last frames, stalled cycles by merged_ready and by feed"))
    for name in names:
        print("%-22s %d, %d, %d, %d" % (name, *results[name][0]["passes"][:4]))
    print()
    width = max(len(cell(values)) for _, _, counts in rows for values in counts) + 2
    print("%-16s" % "group edge" + "".join("%*s" % (width, "r%d" % index) for index in range(len(names))))
    for group, edge, counts in rows:
        cells = "".join("%*s" % (width, cell(values)) for values in counts)
        print("%-16s%s" % ("%s %s" % (group, edge), cells))
    print()
    for index, name in enumerate(names):
        print("r%d = %s" % (index, name))
    print()

    unmet = [(group, edge) for group, edge, counts in rows if all(values[0] == 0 for values in counts)]
    with open(os.path.join(out, "unmet.json"), "w") as handle:
        json.dump(unmet, handle)
    if unmet:
        print("met by no run: %s" % ", ".join("%s %s" % pair for pair in unmet))
    else:
        print("every edge is met by some run")
    print("%d runs passed" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
