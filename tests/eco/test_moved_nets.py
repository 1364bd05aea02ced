import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "flow", "eco", "moved_nets.py")
CASES = os.path.join(ROOT, "tests", "cases", "eco_spares")


def run(revision):
    return subprocess.run([sys.executable, SCRIPT, os.path.join(CASES, "base_nets.def"), os.path.join(CASES, revision)],
                          capture_output=True, text=True)


def test_same_wires_pass():
    result = run("base_nets.def")
    assert result.returncode == 0, result.stdout
    assert "NETS 0 with the same pins and other wires, 0 of them clock nets" in result.stdout


def test_moved_clock_fails():
    # The clock net keeps its pins and gets another wire; the changed net may move.
    result = run("moved_nets.def")
    assert result.returncode == 1
    assert "NETS 1 with other pins, 1 of them with other wires" in result.stdout
    assert "MOVED clk (clock)" in result.stdout
    assert "MOVED held" not in result.stdout
