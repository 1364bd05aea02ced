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


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one revision and what their checks found")
    parser.add_argument("--folder", required=True, help="build/handoff/REVISION")
    parser.add_argument("--level", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    revision = os.path.basename(os.path.normpath(args.folder))
    faults = []
    lines = [f"Hand-off views, {revision} revision", ""]

    # SDC AGAINST THE PROJECT'S
    compared = []
    lines.append("Worst slack on the final database, ps (setup at slow, hold at fast)")
    lines.append(f"{'level':14} {'mode':6} {'project setup':>14} {'hand-off setup':>15} "
                 f"{'project hold':>13} {'hand-off hold':>14}")
    for level in args.level:
        work = os.path.join(args.folder, "work", level)
        for mode in args.mode:
            project, project_ports = slack(os.path.join(work, f"sdc_{mode}_project.txt"))
            handoff, handoff_ports = slack(os.path.join(work, f"sdc_{mode}_handoff.txt"))
            lines.append(f"{level:14} {mode:6} {project['setup']:>14} {handoff['setup']:>15} "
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
    lines.append(f"The worst setup and hold slack through each port was compared too "
                 f"({min(compared)} to {max(compared)} ports a level).")
    lines.append("")

    # LOADED VIEWS
    lines.append("Views read again")
    for level in args.level:
        work = os.path.join(args.folder, "work", level)
        for check in ("views", "models", "netlist", "gds"):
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
