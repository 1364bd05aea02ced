#!/usr/bin/env python3

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
KINDS = ("setup", "hold", "output_max", "output_min")


# WRAPPER AND CONSTRAINTS
def module_ports(netlist, module):
    # (direction, range, name) of each port declaration of the netlist's module
    with open(netlist) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not found:
        raise SystemExit("%s has no module %s" % (netlist, module))
    ports = []
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);",
                                              found.group(1)):
        ports += [(direction, width, name.strip()) for name in names.split(",")]
    return ports


def write_wrapper(netlist, module, path):
    # A module that holds one instance of the model, each pin on a port of the same name
    ports = module_ports(netlist, module)
    lines = ["module %s_model (%s);" % (module, ", ".join(name for _, _, name in ports))]
    lines += ["  %s %s%s;" % (direction, width + " " if width else "", name) for direction, width, name in ports]
    lines.append("  %s u_model (%s);" % (module, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(ports)


def write_model_sdc(source, path):
    # The hand-off SDC without what names the inside of the block: the budgets' reference pins
    # and the exceptions on inner pins and cells. The driving cell is found in whatever corner's
    # library is loaded.
    with open(source) as handle:
        statements = re.sub(r"\\\n", " ", handle.read()).splitlines()
    kept = []
    dropped = 0
    for statement in statements:
        statement = statement.strip()
        if not statement or statement.startswith("#") or statement.startswith("current_design"):
            continue
        statement = re.sub(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", statement)
        statement = re.sub(r"-library \S+\s*", "", statement)
        if re.search(r"\[get_(pins|cells|nets|lib_cells)\b", statement):
            dropped += 1
            continue
        kept.append(statement)
    with open(path, "w") as out:
        out.write("\n".join(kept) + "\n")
    return len(kept), dropped


# ARCS
def read_checks(path):
    # Every path of a file of concatenated JSON reports
    with open(path) as handle:
        text = handle.read()
    decoder = json.JSONDecoder()
    checks = []
    position = text.find("{")
    while position >= 0:
        report, end = decoder.raw_decode(text, position)
        checks += report.get("checks", [])
        position = text.find("{", end)
    return checks


def port_arcs(folder):
    # The arcs of each port in ps, counted from the block's clock pin as a model's arcs are:
    # setup and hold of an input against its capturing clock, and the slowest and fastest
    # clock-to-output delay of an output. A key is (port, kind, clock).
    arcs = {}

    def keep(key, value, larger):
        if key not in arcs or (value > arcs[key] if larger else value < arcs[key]):
            arcs[key] = value

    for delay, kind in (("max", "setup"), ("min", "hold")):
        for check in read_checks(os.path.join(folder, "inputs_%s.json" % delay)):
            if check.get("type") != "check" or not check.get("target_clock_path"):
                continue
            source = check["source_path"]
            clock_path = check["target_clock_path"]
            data = (check["data_arrival_time"] - source[0]["arrival"]) * 1e12
            latency = (clock_path[-1]["arrival"] - clock_path[0]["arrival"]) * 1e12
            margin = check["margin"] * 1e12
            value = data + margin - latency if kind == "setup" else latency + margin - data
            keep((source[0]["pin"], kind, check["target_clock"]), value, True)
    for delay, kind in (("max", "output_max"), ("min", "output_min")):
        for check in read_checks(os.path.join(folder, "outputs_%s.json" % delay)):
            if not check.get("source_clock_path"):
                continue
            value = (check["data_arrival_time"] - check["source_clock_path"][0]["arrival"]) * 1e12
            keep((check["endpoint"], kind, check["source_clock"]), value, kind == "output_max")
    return arcs


def optimism(kind, model, reference):
    # How much better the model makes a path look than the reference timing of the same path
    return model - reference if kind == "output_min" else reference - model


# SESSIONS
def run_session(log, environment):
    command = shlex.split(os.environ.get("STA", "")) + [os.path.join(HERE, "model_timing.tcl")]
    if len(command) < 2:
        with open(log, "w") as out:
            out.write("STA is not set\n")
        return False
    with open(log, "w") as out:
        code = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, **environment))
    with open(log) as handle:
        return code == 0 and "session complete" in handle.read()


def main():
    parser = argparse.ArgumentParser(description="Time a level's hand-off models in sign-off's timer and compare "
                                                 "their port arcs with the same paths timed on the netlist")
    parser.add_argument("--design", required=True)
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--corner", action="append", required=True,
                        help="MODEL_CORNER=REFERENCE_FOLDER=LIBERTY FILES: the model's corner, the folder of "
                             "the reference's port arcs and the cell libraries of the corner")
    parser.add_argument("--sdc", action="append", required=True, help="hand-off SDC names, such as func_892")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps that a model arc may be more optimistic than the reference's")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    faults = []
    netlist = os.path.join(args.folder, "%s.v" % args.design)
    wrapper = os.path.join(args.work, "%s_model.v" % args.design)
    count = write_wrapper(netlist, args.design, wrapper)
    sdcs = []
    for name in args.sdc:
        path = os.path.join(args.work, "%s_%s_model.sdc" % (args.design, name))
        kept, dropped = write_model_sdc(os.path.join(args.folder, "%s_%s.sdc" % (args.design, name)), path)
        sdcs.append("%s=%s" % (name, path))
        print("%s %s: %d constraints kept, %d on inner objects left out" % (args.design, name, kept, dropped))

    rows = []
    for entry in args.corner:
        corner, reference_folder, libs = entry.split("=", 2)
        model_lib = os.path.join(args.folder, "%s_%s_%s.lib" % (args.design, args.mode, corner))
        session = os.path.join(args.work, "%s_%s" % (args.mode, corner))
        log = session + ".log"
        if not run_session(log, {"LIB_FILES": " ".join(libs.split() + [model_lib]), "NETLISTS": wrapper,
                                 "DESIGN": "%s_model" % args.design, "SPEF": "", "MODE": args.mode,
                                 "SDCS": " ".join(sdcs), "PROPAGATED": "0", "OUT": session}):
            faults.append("%s: the model's timing session did not finish, see %s" % (corner, log))
            continue
        try:
            reference = port_arcs(reference_folder)
        except (OSError, ValueError) as error:
            faults.append("%s: no reference arcs in %s (%s)" % (corner, reference_folder, error))
            continue
        if not reference:
            faults.append("%s: no reference arcs in %s" % (corner, reference_folder))
            continue
        first = None
        for name in args.sdc:
            model = port_arcs(os.path.join(session, name))
            if first is None:
                first = model
            elif set(model) != set(first) or any(abs(model[key] - first[key]) > 0.01 for key in model):
                faults.append("%s: the model's arcs differ between %s and %s" % (corner, args.sdc[0], name))
            for key in sorted(set(model) | set(reference)):
                port, kind, clock = key
                if key not in model:
                    faults.append("%s %s: %s %s (%s) has a path on the netlist and no arc in the model"
                                  % (corner, name, port, kind, clock))
                    continue
                if key not in reference:
                    faults.append("%s %s: %s %s (%s) has an arc in the model and no path on the netlist"
                                  % (corner, name, port, kind, clock))
                    continue
                rows.append({"corner": corner, "sdc": name, "port": port, "kind": kind, "clock": clock,
                             "model_ps": round(model[key], 2), "reference_ps": round(reference[key], 2),
                             "optimism_ps": round(optimism(kind, model[key], reference[key]), 2)})

    # RESULT
    # The worst port of each corner and kind, then every arc past the tolerance
    with open(args.out, "w") as out:
        json.dump({"design": args.design, "ports": count, "tolerance_ps": args.tolerance, "arcs": rows},
                  out, indent=1)
    for corner in sorted({row["corner"] for row in rows}):
        for kind in KINDS:
            group = [row for row in rows if row["corner"] == corner and row["kind"] == kind
                     and row["sdc"] == args.sdc[0]]
            if not group:
                continue
            worst = max(group, key=lambda row: row["optimism_ps"])
            differences = [row["model_ps"] - row["reference_ps"] for row in group]
            print("%s %s %-10s %3d arcs, model minus netlist %+.2f to %+.2f ps, most optimistic %s by %+.2f ps "
                  "(model %.2f, netlist %.2f ps)" % (args.design, corner, kind, len(group), min(differences),
                                                    max(differences), worst["port"], worst["optimism_ps"],
                                                    worst["model_ps"], worst["reference_ps"]))
    for row in rows:
        if row["optimism_ps"] > args.tolerance:
            faults.append("%s %s: %s %s arc %.2f ps in the model, %.2f ps on the netlist, %.2f ps optimistic"
                          % (row["corner"], row["sdc"], row["port"], row["kind"], row["model_ps"],
                             row["reference_ps"], row["optimism_ps"]))
    if not rows:
        faults.append("no arc compared")
    for fault in faults[:20]:
        print("%s models in sign-off's timer: %s" % (args.design, fault))
    if len(faults) > 20:
        print("%s models in sign-off's timer: %d more faults" % (args.design, len(faults) - 20))
    if faults:
        return 1
    print("HANDOFF %s models in sign-off's timer: %d arcs at %s within %.1f ps of the netlist's, %s"
          % (args.design, len(rows), ", ".join(sorted({row["corner"] for row in rows})), args.tolerance,
             ", ".join(args.sdc)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
