#!/usr/bin/env python3
"""Runs the partition's window-edge bench, in Verilator and, with --simulator, in the simulator.

With --early GROUP the bench runs instead on a copy of the RTL whose window of GROUP closes
early (--kind early: --short slots early, --kind ahead: after a stall), and some run must fail.
--no-assert leaves the RTL's assertions out of the Verilator build, so that only the bench's
comparison with the model can fail it.
"""
import argparse
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bench_build  # noqa: E402

TOP = "merge_plane_gates_tb"
BENCH_FILES = ["tb/models/asap7_cells.sv", "tb/models/fakeram7_256x32.v", "tb/models/fakeram_256x64.v",
               "tb/units/merge_plane_gates_tb.sv"]
RUNS = [
    ["+test=edges", "+edges=all", "+hold=1"],
    ["+test=edges", "+edges=all", "+hold=5"],
    ["+test=divider_last", "+edges=divider_last", "+hold=1"],
    ["+test=last_two", "+edges=last", "+lead=1", "+hold=5"],
]

# EARLY-CLOSING WINDOWS
# Each copy edits the term of one group's window that closes it, at the pipeline point that
# takes the group's output. In an early copy the window leaves out that point's last slot. In
# an ahead copy the window runs ahead of that point by one slot for every cycle that advance
# has been low, as a window register loaded on every clock would, so it closes early only
# after a stall.
SEQUENCER = "rtl/plane/plane_sequencer.sv"
WINDOWS = {
    "divider": ("assign divider_busy = acc_divide || q_write;",
                "assign divider_busy = acc_divide || (q_write && {close});", "qwrite_slot"),
    "window": ("assign window_busy = (pass == PASS_FRAME) || (row_tag.kind == KIND_FRAME);",
               "assign window_busy = (pass == PASS_FRAME) || (row_tag.kind == KIND_FRAME && {close});",
               "row_slot"),
    "magpow": ("assign magpow_busy = (weight_tag.kind == KIND_FRAME) || accum_frame;",
               "assign magpow_busy = (weight_tag.kind == KIND_FRAME) || (accum_frame && {close});",
               "accum_slot"),
}
STALL_COUNTER = """logic [15:0] stalled_cycles;
  always_ff @(posedge clk) begin
    stalled_cycles <= (!rst_n || advance) ? 16'd0 : stalled_cycles + 16'd1;
  end
  """


def edited_line(group, kind, short):
    old, template, slot = WINDOWS[group]
    if kind == "early":
        return old, template.format(close="%s < 8'd%d" % (slot, 256 - short))
    return old, STALL_COUNTER + template.format(close="({8'd0, %s} + stalled_cycles < 16'd256)" % slot)


def early_copy(group, kind, short, folder):
    """A copy of rtl/ with GROUP's window edited; its root folder, or None if the edit failed."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    shutil.copytree(os.path.join(bench_build.ROOT, "rtl"), os.path.join(folder, "rtl"))
    target = os.path.join(folder, SEQUENCER)
    with open(target) as handle:
        text = handle.read()
    old, new = edited_line(group, kind, short)
    if text.count(old) != 1:
        print("the line to edit for %s is not found once in %s" % (group, SEQUENCER))
        return None
    with open(target, "w") as handle:
        handle.write(text.replace(old, new))
    return folder


def run_name(plusargs):
    return ",".join(re.sub(r"^\+", "", word) for word in plusargs)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default="designs/merge_plane.json")
    parser.add_argument("--out", default="build/gates/bench")
    parser.add_argument("--early", choices=sorted(WINDOWS), metavar="GROUP")
    parser.add_argument("--kind", choices=("early", "ahead"), default="early")
    parser.add_argument("--short", type=int, default=1, help="slots that an early window leaves out")
    parser.add_argument("--no-assert", action="store_true")
    parser.add_argument("--simulator", action="store_true", help="run in the simulator too")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    if args.no_assert and args.simulator:
        parser.error("--no-assert is for the Verilator build alone")

    out = os.path.join(bench_build.ROOT, args.out)
    root = bench_build.ROOT
    if args.early:
        kind = args.kind if args.kind == "ahead" or args.short == 1 else "early%d" % args.short
        out = os.path.join(out, "%s_%s%s" % (kind, args.early, "_no_assert" if args.no_assert else ""))
        root = early_copy(args.early, args.kind, args.short, os.path.join(out, "src"))
        if root is None:
            return 1
    rtl, design = bench_build.design_rtl(args.design, root)
    files = rtl + bench_build.expand(BENCH_FILES) + bench_build.expand(bench_build.MONITOR_FILES)
    period = "+period_ns=%g" % design["clocks"][0]["period_ns"]

    results = []
    binary = bench_build.verilate(files, TOP, os.path.join(out, "verilator"),
                                  ["--no-assert"] if args.no_assert else [])
    if binary is None:
        return 1
    for plusargs in RUNS:
        name = run_name(plusargs)
        log = os.path.join(out, "verilator", "run.%s.log" % name)
        code, text = bench_build.run_binary(binary, plusargs + [period], log, args.timeout)
        results.append(("verilator", name, bench_build.bench_passed(code, text), text, log))

    if args.simulator:
        for plusargs in RUNS:
            name = run_name(plusargs)
            code, text, log = bench_build.run_simulator(files, plusargs + [period], TOP,
                                                        os.path.join(out, "sim"), name, args.timeout)
            results.append(("simulator", name, bench_build.bench_passed(code, text), text, log))

    # VERDICT
    # On the real RTL every run passes. A copy is caught when a run fails on it, and the line
    # that failed each run is shown.
    failed = 0
    for tool, name, passed, text, log in results:
        reason = ""
        if not passed:
            failed += 1
            lines = [line for line in text.splitlines()
                     if re.search(r"error|^cycle \d+:|BENCH FAIL|not met|watchdog", line, re.I)]
            reason = lines[0].strip() if lines else "see %s" % log
        print("%s %-10s %-36s %s" % ("PASS" if passed else "FAIL", tool, name, reason))
    if not args.early:
        good = failed == 0
        print("%d of %d runs passed" % (len(results) - failed, len(results)))
    else:
        good = failed > 0
        print("%s %s window%s: %d of %d runs failed, %s" % (
            kind, args.early, " without assertions" if args.no_assert else "", failed, len(results),
            "caught" if good else "NOT CAUGHT"))
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
