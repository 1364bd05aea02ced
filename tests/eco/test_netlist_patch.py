import os
import re
import sys

import pytest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
CASES = os.path.join(ROOT, "tests", "cases", "eco")
sys.path.insert(0, os.path.join(ROOT, "flow", "eco"))
import netlist_patch


def run_patch(tmp_path):
    out = tmp_path / "patch.tcl"
    sys.argv = ["netlist_patch.py", "--new", os.path.join(CASES, "new.v"), "--base", os.path.join(CASES, "base.v"),
                "--liberty", os.path.join(CASES, "cells.lib"), "--out", str(out)]
    netlist_patch.main()
    text = out.read_text()
    lists = {}
    for name, body in re.findall(r"^set (patch_\w+) \{\n(.*?)^\}$", text, re.S | re.M):
        lists[name] = [words(line) for line in body.splitlines() if line.strip()]
    return lists


def words(line):
    # One entry of a Tcl list, as its words without braces
    line = line.strip()
    if line.startswith("{{") or (line.startswith("{") and " " in line):
        line = line[1:-1]
    return [a or b for a, b in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def check(lists):
    # Only rg's input changed; rh is new, as a scan flop; the old inverter of rg goes.
    assert [entry[:2] for entry in lists["patch_rewired"]] == [["rg$_DFF_P_", "D"]]
    assert ["rh$_DFF_P_", "SDFHx1_ASAP7_75t_R"] in lists["patch_cells"]
    assert lists["patch_removed"] == [["_12_"]]

    # No base net has rh's input function, so it is made anew. Its cone takes the base's AND
    # of qa, qb and qc, which is proved equal, and never the base's AND of all five, which
    # differs from rh's input only where qa to qd are all 1.
    rh_input = [entry for entry in lists["patch_connections"] if entry[:2] == ["rh$_DFF_P_", "D"]]
    assert rh_input and rh_input[0][3] == "1", "a base net of another function was reused"
    used = {entry[2] for entry in lists["patch_connections"]}
    assert not used & {"g2", "g2b"}, "a base net of another function was reused"
    assert "g1" in used


def colliding(key):
    # ra's output held at 0 in every state makes the AND of all five and rh's input both 0,
    # so that their signatures match.
    return 0 if key.startswith("leaf:ra$") else real_leaf_value(key)


real_leaf_value = netlist_patch.leaf_value


def test_patch(tmp_path):
    check(run_patch(tmp_path))


def test_patch_with_colliding_signatures(tmp_path, monkeypatch):
    monkeypatch.setattr(netlist_patch, "leaf_value", colliding)
    check(run_patch(tmp_path))


def test_reuse_by_signature_alone_is_caught(tmp_path, monkeypatch):
    # The check fails on a patch that takes base nets by their signature alone.
    monkeypatch.setattr(netlist_patch, "leaf_value", colliding)
    monkeypatch.setattr(netlist_patch, "proved_equal", lambda *args: True)
    with pytest.raises(AssertionError, match="another function"):
        check(run_patch(tmp_path))
