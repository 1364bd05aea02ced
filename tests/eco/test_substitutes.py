import glob
import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CHECK = os.path.join(ROOT, "flow", "eco", "check_substitutes.py")
LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


def run_check(table):
    # The slow corner's RVT cells, which the spares are
    libraries = [path for group in ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
                 for path in glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_%s_RVT_SS_*.lib*" % group))]
    assert len(libraries) == 5, "ASAP7 Liberty not found in " + LIBERTY
    arguments = [sys.executable, CHECK, table]
    for path in libraries:
        arguments += ["--liberty", path]
    return subprocess.run(arguments, capture_output=True, text=True)


def test_table_is_exact():
    result = run_check(os.path.join(ROOT, "flow", "eco", "substitutes.txt"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert " 0 not" in result.stdout


def test_wrong_lines_fail():
    # Every line of the case is wrong in its own way, and each must be named.
    table = os.path.join(ROOT, "tests", "cases", "eco_spares", "wrong_substitutes.txt")
    result = run_check(table)
    assert result.returncode == 1
    lines = [line for line in open(table) if line.strip() and not line.startswith("#")]
    assert result.stdout.count("SUBSTITUTE line") == len(lines), result.stdout
