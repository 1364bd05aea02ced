#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation

HERE = os.path.dirname(os.path.abspath(__file__))

# Sign-off's timer keeps the module hierarchy when it links. The layout tool needs -hier.
TIMERS = {
    "sta": {"variable": "STA", "link": "", "title": "sign-off's timer (sta)"},
    "layout": {"variable": "LAYOUT_TOOL", "link": "-hier", "title": "layout tool's timer"},
}


def run_tool(timer, script, environment, log):
    # The timers' commands come from make: STA here, LAYOUT_TOOL from the tool layer.
    command = shlex.split(os.environ.get(TIMERS[timer]["variable"], ""))
    if not command:
        with open(log, "w") as out:
            out.write("%s is not set\n" % TIMERS[timer]["variable"])
        return 1, ""
    try:
        with open(log, "w") as out:
            code = subprocess.call(command + [script], stdout=out, stderr=subprocess.STDOUT,
                                   env=dict(os.environ, **environment))
    except OSError as error:
        with open(log, "a") as out:
            out.write("cannot start %s: %s\n" % (command[0], error))
        return 1, ""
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


def input_ports(path, module):
    # Bit names of a netlist module's inputs
    with open(path) as handle:
        text = simulation.strip_comments(handle.read())
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    names = set()
    for declaration in re.finditer(r"\binput\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   found.group(1) if found else ""):
        for name in declaration.group(3).split(","):
            name = simulation.plain_name(name)
            if declaration.group(1) is None:
                names.add(name)
                continue
            high, low = sorted((int(declaration.group(1)), int(declaration.group(2))), reverse=True)
            names.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
    return names


def unconstrained(path, inputs):
    # Endpoints without a check and registers without a clock, from check_setup. The layout
    # tool also lists inputs that drive nothing, which are no endpoint and are left out.
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError:
        return None
    counted = sum(int(count) for line in lines for count in re.findall(r"There (?:are|is) (\d+) ", line))
    listed = [line.strip() for line in lines if line.startswith(" ")]
    return counted - len([name for name in listed if name in inputs])


# LIBERTY
def ungated_liberty(paths, folder):
    # ASAP7's integrated clock gates condition their GCLK arcs on ENA and SE. With scan_en held
    # at 1 the timer then passes no clock edge through them, and the registers behind a gate go
    # untimed in shift mode. Libraries that hold such a cell are copied with those
    # conditions taken out. The other libraries are read as they are.
    os.makedirs(folder, exist_ok=True)
    result = []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            lines = handle.readlines()
        if not any("clock_gate_out_pin" in line for line in lines):
            result.append(path)
            continue
        kept = []
        gated_pin = False
        depth = pin_depth = 0
        for line in lines:
            if re.match(r"\s*pin\s*\(", line):
                pin_depth = depth
                gated_pin = False
            if re.match(r"\s*clock_gate_out_pin\s*:\s*true", line):
                gated_pin = True
            if not (gated_pin and re.match(r"\s*when\s*:", line)):
                kept.append(line)
            depth += line.count("{") - line.count("}")
            if gated_pin and depth <= pin_depth:
                gated_pin = False
        copy = os.path.join(folder, re.sub(r"\.gz$", "", os.path.basename(path)))
        with open(copy, "w") as out:
            out.writelines(kept)
        result.append(copy)
    return result


# SESSIONS
def partition_means(path):
    with open(path) as handle:
        return {name: float(mean) for name, mean in re.findall(
            r"^partition registers (\S+) mean (\S+) over \d+ registers", handle.read(), re.M)}


def port_references(text):
    # The register that each clock's port budgets count from, with its latency and the mean
    return {clock: {"pin": pin, "latency_ps": float(latency), "mean_ps": float(mean), "registers": int(count)}
            for clock, pin, latency, mean, count in re.findall(
                r"^port reference (\S+) (.+) latency (\S+) mean (\S+) over (\d+) registers", text, re.M)}


def session_rows(text, session, grades, inputs):
    # One row a grade from a session's log, or None for a figure that the log does not hold
    rows = []
    for period in grades:
        found = re.search(r"^grade %s$(.*?)^grade %s done$" % (period, period), text, re.M | re.S)
        part = found.group(1) if found else ""
        reports = os.path.join(session["dir"], str(period))
        rows.append({
            "timer": session["timer"], "grade": period, "mode": session["mode"],
            "corner": session["corner"],
            "setup_wns": figure(part, r"(?m)^worst slack max"), "setup_tns": figure(part, r"(?m)^tns max"),
            "hold_wns": figure(part, r"(?m)^worst slack min"), "hold_tns": figure(part, r"(?m)^tns min"),
            "ports_setup_wns": figure(part, r"port worst slack max"),
            "ports_hold_wns": figure(part, r"port worst slack min"),
            "unconstrained": unconstrained(os.path.join(reports, "check_setup.txt"), inputs) if found else None,
            "reports": reports,
        })
    return rows


def main():
    parser = argparse.ArgumentParser(description="Timing of the top and its partitions as one flat design")
    parser.add_argument("--stage", choices=("final", "placed"), required=True)
    parser.add_argument("--timer", choices=sorted(TIMERS), required=True,
                        help="the timer whose figures pass or fail the check")
    parser.add_argument("--estimate-timer", choices=sorted(TIMERS),
                        help="a second timer whose figures are shown beside, and not judged")
    parser.add_argument("--grade", type=int, action="append", required=True,
                        help="period of clk_core in ps, which the constraints read as CLK_CORE_PERIOD")
    parser.add_argument("--fresh-grades", action="store_true",
                        help="load the design again for every grade, in place of one load a mode and corner")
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
    parser.add_argument("--port-reference", choices=("top", "all"), default="top",
                        help="registers whose mean clock arrival the top's port budgets count from: the "
                             "top's own, as in its own timing, or every register of the flat design")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions run side by side")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    started = time.time()

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)
    inputs = [arguments.top_netlist, arguments.partition_netlist, arguments.sdc]
    corners = [entry.split("=", 1) for entry in arguments.corner]
    if arguments.stage == "final":
        inputs += [arguments.top_spef.format(corner=name) for name, _ in corners]
        inputs += [arguments.partition_spef.format(corner=name) for name, _ in corners]
    else:
        inputs += [arguments.top_db, arguments.partition_db, arguments.partition_sdc]
    inputs += [path for _, libs in corners for path in libs.split()]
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

    libraries = {name: ungated_liberty(libs.split(), os.path.join(arguments.out, "liberty", name))
                 for name, libs in corners}

    # PARASITICS
    # Placed databases get the placement's wire estimate, one for every corner, so their
    # figures are estimates. Final data uses each level's extraction of each corner.
    spef = {}
    if arguments.stage == "placed":
        for level, database, libs, sdc in (
                ("top", arguments.top_db, arguments.top_db_libs, arguments.sdc),
                ("partition", arguments.partition_db, arguments.partition_db_libs, arguments.partition_sdc)):
            path = os.path.join(arguments.out, "%s_estimate.spef" % level)
            log = os.path.join(arguments.out, "%s_estimate.log" % level)
            code, _ = run_tool("layout", os.path.join(HERE, "estimate_parasitics.tcl"), {
                "INPUT_DB": database, "LIB_FILES": libs, "SDC": sdc, "SIGNOFF_MODE": "func",
                "CLK_CORE_PERIOD": str(arguments.grade[0]),
                "PLATFORM_DIR": arguments.platform, "OUTPUT_SPEF": path}, log)
            if code != 0 or not os.path.isfile(path):
                print("FAIL  wire estimate of the %s, see %s" % (level, log))
                simulation.finish("FLAT TIMING", False)
            for name, _ in corners:
                spef[(level, name)] = path
    else:
        for name, _ in corners:
            spef[("top", name)] = arguments.top_spef.format(corner=name)
            spef[("partition", name)] = arguments.partition_spef.format(corner=name)

    # ONE SESSION A MODE AND CORNER
    # A session loads the design once and times every grade in turn, unless --fresh-grades
    # asks for a session a grade.
    timers = [arguments.timer] + ([arguments.estimate_timer] if arguments.estimate_timer else [])
    grade_sets = [[period] for period in arguments.grade] if arguments.fresh_grades else [arguments.grade]
    sessions = []
    for timer in timers:
        for mode in arguments.mode:
            for name, _ in corners:
                for grades in grade_sets:
                    folder = os.path.join(arguments.out, timer, mode, name)
                    if arguments.fresh_grades:
                        folder = os.path.join(folder, "fresh-%d" % grades[0])
                    os.makedirs(folder, exist_ok=True)
                    sessions.append({"timer": timer, "mode": mode, "corner": name, "grades": grades,
                                     "dir": folder, "log": os.path.join(folder, "timing.log")})

    def run_session(session):
        begun = time.time()
        code, text = run_tool(session["timer"], os.path.join(HERE, "flat_timing.tcl"), {
            "THREADS": str(arguments.threads), "LINK_OPTIONS": TIMERS[session["timer"]]["link"],
            "LIB_FILES": " ".join(libraries[session["corner"]]), "TOP_MODULE": arguments.top_module,
            "TOP_NETLIST": arguments.top_netlist, "PARTITION_NETLIST": arguments.partition_netlist,
            "PARTITION_INSTANCES": " ".join(instances),
            "TOP_SPEF": spef[("top", session["corner"])], "PARTITION_SPEF": spef[("partition", session["corner"])],
            "SDC": arguments.sdc, "MODE": session["mode"], "GRADES": " ".join(map(str, session["grades"])),
            "PROPAGATED": "1" if arguments.stage == "final" else "0",
            "TYPICAL_ONLY_CELLS": arguments.typical_only, "SESSION_DIR": session["dir"],
            "PORT_REFERENCE": arguments.port_reference,
            "PATH_COUNT": str(arguments.paths)}, session["log"])
        session["seconds"] = time.time() - begun
        return code, text

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(run_session, sessions))

    # READING THE LOGS
    # A session that did not finish, a figure missing from its log, a warning on the parasitics,
    # an unconstrained endpoint or an extracted net with loads and no parasitics fails the
    # judged timer. The estimate's problems are reported and leave the verdict alone.
    results = []
    failed = False
    top_inputs = input_ports(arguments.top_netlist, arguments.top_module)
    for session, (code, text) in zip(sessions, outcomes):
        judged = session["timer"] == arguments.timer
        label = "FAIL " if judged else "note "
        where = "%s %s %s" % (session["timer"], session["mode"], session["corner"])
        problems = []
        if code != 0 or "session complete" not in text:
            problems.append("the timing session did not finish (exit %d), see %s" % (code, session["log"]))
        spef_warnings = [line for line in text.splitlines()
                         if re.search(r"warning", line, re.I) and "spef" in line.lower()]
        if spef_warnings:
            problems.append("%d warnings on the parasitics, such as %s" % (len(spef_warnings), spef_warnings[0]))
        # The placement's wire estimate leaves the ideal clock nets and some others without a
        # wire, so there the count is only shown.
        loaded = figure(text, r"unannotated loaded drivers")
        unannotated_list = os.path.join(session["dir"], "unannotated_loads.txt")
        if loaded is None:
            problems.append("no count of unannotated nets in %s" % session["log"])
        elif loaded > 0 and arguments.stage == "placed":
            print("note  %s: %d driven nets with loads have no estimated wire, see %s" % (
                where, loaded, unannotated_list))
        elif loaded > 0:
            problems.append("%d driven nets with loads have no parasitics, see %s" % (loaded, unannotated_list))
        # The top's port budgets must count from a register of the top's own, one for each clock,
        # and the port arcs must be written for the hand-off check.
        references = port_references(text)
        if arguments.stage == "final" and arguments.port_reference == "top" and len(references) != 2:
            problems.append("%d port references in the log, one for each clock expected" % len(references))
        for clock, reference in sorted(references.items()):
            if reference["pin"].split("/")[0] in instances:
                problems.append("the port reference of %s, %s, is in a partition" % (clock, reference["pin"]))
        arcs = os.path.join(session["dir"], "port_arcs", "inputs_max.json")
        if arguments.stage == "final" and not os.path.isfile(arcs):
            problems.append("no port arcs in %s" % os.path.dirname(arcs))
        for row in session_rows(text, session, session["grades"], top_inputs):
            row["unannotated_loaded"] = loaded
            row["seconds"] = round(session["seconds"], 1)
            row["port_reference"] = references
            missing = [key for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "ports_setup_wns",
                                       "ports_hold_wns", "unconstrained")
                       if row[key] is None]
            if missing:
                problems.append("grade %d: no %s in the reports" % (row["grade"], ", ".join(missing)))
            elif row["unconstrained"]:
                problems.append("grade %d: %d unconstrained endpoints or unclocked registers, see %s" % (
                    row["grade"], row["unconstrained"], os.path.join(row["reports"], "check_setup.txt")))
            results.append(row)
        for problem in problems:
            print("%s %s: %s" % (label, where, problem))
        if judged and problems:
            failed = True

    # SUMMARY
    # Every figure of the judged timer counts, setup and hold at both corners.
    def value(row, key):
        return "%+.1f" % row[key] if row and row.get(key) is not None else "n/a"

    def find(timer, grade, mode, corner):
        for row in results:
            if (row["timer"], row["grade"], row["mode"], row["corner"]) == (timer, grade, mode, corner):
                return row
        return None

    estimate = arguments.estimate_timer
    print()
    print("figures in ps; %s judged%s" % (TIMERS[arguments.timer]["title"],
          ", %s shown as the flow's estimate" % TIMERS[estimate]["title"] if estimate else ""))
    heading = ["grade", "mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "port setup",
               "port hold"]
    if estimate:
        heading += ["est. setup", "est. hold"]
    print(("%-6s %-6s %-6s" + " %10s" * (len(heading) - 3)) % tuple(heading))
    for period in arguments.grade:
        for mode in arguments.mode:
            for name, _ in corners:
                row = find(arguments.timer, period, mode, name)
                cells = [value(row, key) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns",
                                                     "ports_setup_wns", "ports_hold_wns")]
                if estimate:
                    other = find(estimate, period, mode, name)
                    cells += [value(other, "setup_wns"), value(other, "hold_wns")]
                print(("%-6s %-6s %-6s" + " %10s" * len(cells)) % tuple([str(period), mode, name] + cells))
                if row is None:
                    failed = True
                    continue
                for side in ("setup", "hold"):
                    slack = row["%s_wns" % side]
                    if slack is not None and slack < 0:
                        print("FAIL  %d %s %s: %s slack %.2f ps" % (period, mode, name, side, slack))
                        failed = True

    print("port budgets of the top count from:")
    for row in results:
        if row["timer"] == arguments.timer and row["grade"] == arguments.grade[0]:
            for clock, reference in sorted(row["port_reference"].items()):
                print("  %-5s %-5s %-7s %s, %.2f ps (mean %.2f ps over %d registers of the top)" % (
                    row["mode"], row["corner"], clock, reference["pin"], reference["latency_ps"],
                    reference["mean_ps"], reference["registers"]))
    if arguments.port_reference == "all":
        print("  every register of the flat design (--port-reference all)")

    print("partitions' registers against the top's mean (clk_core):")
    for row in results:
        if row["timer"] == arguments.timer and row["grade"] == arguments.grade[0] and row["mode"] == "func":
            reference = row["port_reference"].get("clk_core")
            log = os.path.join(os.path.dirname(row["reports"]), "timing.log")
            means = partition_means(log) if os.path.isfile(log) else {}
            if reference is None or not means:
                continue
            print("  %-5s %s" % (row["corner"], ", ".join(
                "%s %+.1f ps" % (name, mean - reference["mean_ps"]) for name, mean in sorted(means.items()))))

    print("worst paths across the partition boundary:")
    for row in results:
        if row["timer"] != arguments.timer:
            continue
        for side in ("setup", "hold"):
            paths = boundary_paths(os.path.join(row["reports"], "boundary_%s.json" % side), instances)
            if not paths:
                print("FAIL  %d %s %s: no %s path in the report across the boundary" % (
                    row["grade"], row["mode"], row["corner"], side))
                failed = True
                continue
            slack, start, end, start_level, end_level = paths[0]
            print("  %-5s %d %-5s %s %+9.1f ps  %s -> %s (%s to %s)" % (
                side, row["grade"], row["mode"], row["corner"], slack, start, end, start_level, end_level))

    for row in results:
        row.pop("reports")
    expected = len(arguments.grade) * len(arguments.mode) * len(corners)
    judged_rows = [row for row in results if row["timer"] == arguments.timer]
    with open(os.path.join(arguments.out, "summary.json"), "w") as out:
        json.dump({"stage": arguments.stage, "timer": arguments.timer, "estimate_timer": estimate,
                   "grades": arguments.grade, "fresh_grades": arguments.fresh_grades,
                   "seconds": round(time.time() - started, 1), "results": results}, out, indent=1)
    print("sessions: %s" % ", ".join("%s %s %s %.0f s" % (session["timer"], session["mode"], session["corner"],
                                                          session["seconds"]) for session in sessions))
    print("took %.0f s" % (time.time() - started))
    if arguments.stage == "placed":
        print("note: placed databases, ideal clocks and estimated wires; the figures are estimates")
    simulation.finish("FLAT TIMING", not failed and len(judged_rows) == expected)


if __name__ == "__main__":
    main()
