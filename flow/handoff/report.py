#!/usr/bin/env python3

import argparse
import os
import re
import sys


def slack(path):
    # Worst setup and hold slack of the design, and of the paths through each port
    worst = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "port":
                ports[words[1]] = tuple(words[2:])
            else:
                worst[words[0]] = words[1]
    return worst, ports


def sdc_faults(sdc, log):
    # A hand-off SDC stands alone: no file sourced, no helper proc called, and its session
    # gives no warning or error on it.
    faults = []
    name = os.path.basename(sdc)
    with open(sdc) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"\s*source\b", line) or re.search(r"mean_clock_arrival|at_mean_arrival", line):
                faults.append(f"{name} line {number} still calls the helper: {line.strip()}")
    with open(log) as handle:
        for line in handle:
            if re.search(r"\b(WARNING|ERROR)\b|^Error", line) and name in line:
                faults.append(f"{name} read with: {line.strip()}")
    return faults


def clock_period(sdc, clock):
    with open(sdc) as handle:
        periods = re.findall(rf"^create_clock -name {clock} -period (\S+)", handle.read(), re.M)
    return float(periods[0]) if len(periods) == 1 else None


def grade_faults(folder, level, sdc, other_grade):
    # A functional SDC declares its grade's period of clk_core. The shift SDC serves both grades,
    # so the one written at the other grade's period must be the same file.
    path = os.path.join(folder, level, f"{level}_{sdc}.sdc")
    mode, _, grade = sdc.partition("_")
    if grade:
        period = clock_period(path, "clk_core")
        if period != float(grade):
            return [f"{level}_{sdc}.sdc gives clk_core a period of {period}, not {grade} ps"]
        return []
    other = os.path.join(folder, "work", level, other_grade, f"{level}_{sdc}.sdc")
    with open(path) as first, open(other) as second:
        if first.read() != second.read():
            return [f"{level}_{sdc}.sdc differs from the one written at the other grade ({other})"]
    return []


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one revision and what their checks found")
    parser.add_argument("--folder", required=True, help="build/handoff/REVISION")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--sdc", action="append", required=True, help="MODE_GRADE, or MODE for both grades")
    parser.add_argument("--other-grade", required=True, help="work folder of the views written at the other grade")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    revision = os.path.basename(os.path.normpath(args.folder))
    faults = []
    lines = [f"Hand-off views, {revision} revision", ""]

    # SDC AGAINST THE PROJECT'S
    compared = []
    lines.append("Worst slack on the final database, ps (setup at slow, hold at fast)")
    lines.append(f"{'level':14} {'SDC':9} {'project setup':>14} {'hand-off setup':>15} "
                 f"{'project hold':>13} {'hand-off hold':>14}")
    for level in args.level:
        work = os.path.join(args.folder, "work", level)
        for mode in args.sdc:
            project, project_ports = slack(os.path.join(work, f"sdc_{mode}_project.txt"))
            handoff, handoff_ports = slack(os.path.join(work, f"sdc_{mode}_handoff.txt"))
            lines.append(f"{level:14} {mode:9} {project['setup']:>14} {handoff['setup']:>15} "
                         f"{project['hold']:>13} {handoff['hold']:>14}")
            if project != handoff:
                faults.append(f"{level} {mode}: the hand-off SDC times {handoff}, the project's {project}")
            differing = sorted(port for port in set(project_ports) | set(handoff_ports)
                               if project_ports.get(port) != handoff_ports.get(port))
            if not project_ports:
                faults.append(f"{level} {mode}: no port slack was written")
            for port in differing[:5]:
                faults.append(f"{level} {mode}: slack through {port} is {handoff_ports.get(port)} with the "
                              f"hand-off SDC and {project_ports.get(port)} with the project's")
            if len(differing) > 5:
                faults.append(f"{level} {mode}: {len(differing) - 5} more ports differ")
            compared.append(len(project_ports))
            faults += sdc_faults(os.path.join(args.folder, level, f"{level}_{mode}.sdc"),
                                 os.path.join(work, f"sdc_{mode}_handoff.log"))
            faults += grade_faults(args.folder, level, mode, args.other_grade)
    lines.append(f"The worst setup and hold slack through each port was compared too "
                 f"({min(compared)} to {max(compared)} ports a level). Each functional SDC gives clk_core "
                 f"its grade's period, and each shift SDC is the same when written at the other grade.")
    lines.append("")

    # LOADED VIEWS
    lines.append("Views read again")
    for level in args.level:
        work = os.path.join(args.folder, "work", level)
        for check in ("views", "models", "model_timing", "netlist", "gds"):
            with open(os.path.join(work, f"check_{check}.log")) as handle:
                found = [line.split(" ", 1)[1].strip() for line in handle if line.startswith("HANDOFF ")]
            if not found:
                faults.append(f"{level}: the {check} check printed no result")
            lines += [f"- {line}" for line in found]
    lines.append("")

    # FILES
    lines.append("Files")
    for level in args.level:
        folder = os.path.join(args.folder, level)
        for name in sorted(os.listdir(folder)):
            size = os.path.getsize(os.path.join(folder, name))
            lines.append(f"{level}/{name:32} {size:>12,} bytes")
    lines.append("")

    lines += [f"FAULT {fault}" for fault in faults] or ["All checks passed."]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
