#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import simulation


def main():
    parser = argparse.ArgumentParser(description="Reset and idle run in four states: no control output unknown")
    parser.add_argument("--level", choices=("plane", "top"), required=True)
    parser.add_argument("--rtl", help="the level's design description, for a run of the RTL")
    parser.add_argument("--root", default=".", help="where the RTL's file patterns start")
    parser.add_argument("--rtl-model", action="append", default=[], help="models of the cells the RTL instantiates")
    parser.add_argument("--netlist", action="append", default=[], help="netlists, partition first, for a netlist run")
    parser.add_argument("--cell-models", help="the kit's folder of cell models, for a netlist run")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = bool(arguments.netlist)
    if netlist == bool(arguments.rtl):
        raise SystemExit("give either --rtl or --netlist")
    label = "XPROP CHECK %s %s" % (arguments.level, "netlist" if netlist else "rtl")
    if not simulation.require(arguments.netlist + arguments.macro_model + arguments.rtl_model +
                              ([arguments.rtl] if arguments.rtl else [])):
        simulation.finish(label, False)

    if netlist:
        cells = simulation.write_cell_models(arguments.cell_models, os.path.join(arguments.out, "cells"))
        design = [cells] + arguments.netlist
    else:
        design = simulation.design_files(arguments.rtl, arguments.root) + arguments.rtl_model
    for path in arguments.netlist:
        print("netlist: %s" % path)

    bench = "tests/xprop/%s_xprop_tb.sv" % arguments.level
    files = design + arguments.macro_model + ["tests/xprop/xprop_watch.sv", bench]
    code, log, log_path = simulation.run_simulation(
        files, [], "%s_xprop_tb" % arguments.level, netlist, arguments.out, "netlist" if netlist else "rtl")
    for line in log.splitlines():
        if ": pass, " in line or ": FAIL, " in line or line.startswith("XPROP "):
            print(line)
    passed = code == 0 and "XPROP PASS" in log and "XPROP FAIL" not in log
    if not passed:
        print("simulation log: %s (exit %d)" % (log_path, code))
    simulation.finish(label, passed)


if __name__ == "__main__":
    main()
