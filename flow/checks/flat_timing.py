#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation

HERE = os.path.dirname(os.path.abspath(__file__))


def layout_tool(script, environment, log):
    # The layout tool's command comes from the tool layer through make.
    command = shlex.split(os.environ.get("LAYOUT_TOOL", ""))
    if not command:
        raise SystemExit("LAYOUT_TOOL must be set by the tool layer")
    with open(log, "w") as out:
        code = subprocess.call(command + [script], stdout=out, stderr=subprocess.STDOUT,
                               env=dict(os.environ, **environment))
    with open(log) as handle:
        return code, handle.read()


def figure(text, pattern):
    found = re.findall(pattern + r"\s+(-?[0-9.]+(?:e[-+]?\d+)?)", text)
    return float(found[-1]) if found else None


def boundary_paths(path, instances):
    # Worst paths through a partition pin, each with the level it starts and ends in
    try:
        with open(path) as handle:
            text = handle.read()
        checks = json.loads(text[text.index("{"):]).get("checks", []) if "{" in text else []
    except (OSError, ValueError):
        return None
    rows = []
    for check in checks:
        def level(pin):
            head = pin.split("/")[0]
            return head if head in instances else "top"
        rows.append((check["slack"] * 1e12, check["startpoint"], check["endpoint"],
                     level(check["startpoint"]), level(check["endpoint"])))
    return sorted(rows)


def main():
    parser = argparse.ArgumentParser(description="Timing of the top and its partitions as one flat design")
    parser.add_argument("--stage", choices=("final", "placed"), required=True)
    parser.add_argument("--top-module", required=True)
    parser.add_argument("--partition-module", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-spef", help="final: the top's parasitics, with {corner}")
    parser.add_argument("--partition-spef", help="final: the partition's parasitics, with {corner}")
    parser.add_argument("--top-db", help="placed: the top's database")
    parser.add_argument("--partition-db", help="placed: the partition's database")
    parser.add_argument("--top-db-libs", help="placed: Liberty for the top's database, the partition's view among them")
    parser.add_argument("--partition-db-libs", help="placed: Liberty for the partition's database")
    parser.add_argument("--partition-sdc", help="placed: the partition's constraints")
    parser.add_argument("--platform", help="placed: the kit's platform folder, for wire values")
    parser.add_argument("--sdc", required=True, help="the top's constraints")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY FILES")
    parser.add_argument("--typical-only", default="*/fakeram*", help="Liberty cells with a typical view only")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    inputs = [arguments.top_netlist, arguments.partition_netlist, arguments.sdc]
    corners = [entry.split("=", 1) for entry in arguments.corner]
    if arguments.stage == "final":
        inputs += [arguments.top_spef.format(corner=name) for name, _ in corners]
        inputs += [arguments.partition_spef.format(corner=name) for name, _ in corners]
    else:
        inputs += [arguments.top_db, arguments.partition_db, arguments.partition_sdc]
    if not simulation.require(inputs):
        simulation.finish("FLAT TIMING", False)

    # The placed databases are taken as they stand now, so that a stage that rewrites them
    # meanwhile can't pair one run's netlist with another's wires.
    if arguments.stage == "placed":
        snapshot = os.path.join(arguments.out, "inputs")
        os.makedirs(snapshot, exist_ok=True)
        for key in ("top_netlist", "partition_netlist", "top_db", "partition_db"):
            copy = os.path.join(snapshot, key + os.path.splitext(getattr(arguments, key))[1])
            shutil.copyfile(getattr(arguments, key), copy)
            setattr(arguments, key, copy)

    modules = simulation.read_modules(arguments.top_netlist)
    instances = sorted(name for name, cell in modules.get(arguments.top_module, {}).items()
                       if cell == arguments.partition_module)
    print("partitions: %s" % " ".join(instances))
    if not instances:
        simulation.finish("FLAT TIMING", False)

    # PARASITICS
    # Placed databases get the placement's wire estimate, one for every corner, so their
    # figures are estimates. Final data uses each level's extraction of each corner.
    spef = {}
    if arguments.stage == "placed":
        for level, database, libs, sdc in (
                ("top", arguments.top_db, arguments.top_db_libs, arguments.sdc),
                ("partition", arguments.partition_db, arguments.partition_db_libs, arguments.partition_sdc)):
            path = os.path.join(arguments.out, "%s_estimate.spef" % level)
            code, _ = layout_tool(os.path.join(HERE, "estimate_parasitics.tcl"), {
                "INPUT_DB": database, "LIB_FILES": libs, "SDC": sdc, "SIGNOFF_MODE": "func",
                "PLATFORM_DIR": arguments.platform, "OUTPUT_SPEF": path},
                os.path.join(arguments.out, "%s_estimate.log" % level))
            if code != 0 or not os.path.isfile(path):
                print("FAIL  wire estimate of the %s, see %s" % (level, os.path.join(arguments.out, "%s_estimate.log" % level)))
                simulation.finish("FLAT TIMING", False)
            for name, _ in corners:
                spef[(level, name)] = path
    else:
        for name, _ in corners:
            spef[("top", name)] = arguments.top_spef.format(corner=name)
            spef[("partition", name)] = arguments.partition_spef.format(corner=name)

    # ONE SESSION A MODE AND CORNER
    results = []
    failed = False
    for mode in arguments.mode:
        for name, libs in corners:
            reports = os.path.join(arguments.out, mode, name)
            os.makedirs(reports, exist_ok=True)
            log = os.path.join(reports, "timing.log")
            code, text = layout_tool(os.path.join(HERE, "flat_timing.tcl"), {
                "LIB_FILES": libs, "TOP_MODULE": arguments.top_module,
                "TOP_NETLIST": arguments.top_netlist, "PARTITION_NETLIST": arguments.partition_netlist,
                "PARTITION_INSTANCES": " ".join(instances),
                "TOP_SPEF": spef[("top", name)], "PARTITION_SPEF": spef[("partition", name)],
                "SDC": arguments.sdc, "MODE": mode, "PROPAGATED": "1" if arguments.stage == "final" else "0",
                "TYPICAL_ONLY_CELLS": arguments.typical_only, "REPORT_DIR": reports,
                "PATH_COUNT": str(arguments.paths)}, log)
            row = {
                "mode": mode, "corner": name,
                "setup_wns": figure(text, r"worst slack max"), "setup_tns": figure(text, r"tns max"),
                "hold_wns": figure(text, r"worst slack min"), "hold_tns": figure(text, r"tns min"),
                "boundary_setup": boundary_paths(os.path.join(reports, "boundary_setup.json"), instances),
                "boundary_hold": boundary_paths(os.path.join(reports, "boundary_hold.json"), instances),
            }
            found = re.search(r"(\d+) nets have no parasitics", text)
            row["unannotated"] = int(found.group(1)) if found else 0
            ran = code == 0 and None not in (row["setup_wns"], row["hold_wns"])
            if not ran:
                print("FAIL  %s %s: the timing session did not finish, see %s" % (mode, name, log))
                failed = True
                continue

            # Extracted parasitics must fit the netlists they are read onto.
            spef_warnings = [line for line in text.splitlines() if "WARNING" in line and "spef" in line.lower()]
            if spef_warnings:
                print("FAIL  %s %s: %d warnings on the parasitics, such as %s" % (
                    mode, name, len(spef_warnings), spef_warnings[0]))
                failed = True
            results.append(row)

    # SUMMARY
    print("%-6s %-6s %12s %12s %12s %12s  %s" % ("mode", "corner", "setup WNS", "setup TNS",
                                                  "hold WNS", "hold TNS", "(ps)"))
    for row in results:
        print("%-6s %-6s %12.1f %12.1f %12.1f %12.1f  %d nets without parasitics" % (
            row["mode"], row["corner"], row["setup_wns"], row["setup_tns"] or 0.0,
            row["hold_wns"], row["hold_tns"] or 0.0, row["unannotated"]))
        if row["setup_wns"] < 0 or row["hold_wns"] < 0:
            failed = True

    for row in results:
        for side in ("setup", "hold"):
            paths = row["boundary_%s" % side]
            if paths is None:
                print("FAIL  %s %s: no %s report across the boundary" % (row["mode"], row["corner"], side))
                failed = True
                continue
            print("worst %s paths across the partition boundary, %s %s:" % (side, row["mode"], row["corner"]))
            for slack, start, end, start_level, end_level in paths[:3]:
                print("  %9.1f ps  %s -> %s  (%s to %s)" % (slack, start, end, start_level, end_level))

    with open(os.path.join(arguments.out, "summary.json"), "w") as out:
        json.dump({"stage": arguments.stage, "results": results}, out, indent=1)
    if arguments.stage == "placed":
        print("note: placed databases, ideal clocks and estimated wires; the figures are estimates")
    simulation.finish("FLAT TIMING", not failed and len(results) == len(arguments.mode) * len(corners))


if __name__ == "__main__":
    main()
