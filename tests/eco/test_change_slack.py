import os
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "flow", "eco", "change_slack.py")
CASE = os.path.join(ROOT, "tests", "cases", "eco_spares", "change_slack")


def run(folder):
    return subprocess.run([sys.executable, SCRIPT, "--patch", os.path.join(CASE, "patch.tcl"),
                           "--used", os.path.join(CASE, "spares_used.txt"), "--run", "943=" + folder,
                           "--netlist", os.path.join(CASE, "final.v"),
                           "--patch-log", os.path.join(CASE, "1_patch.log")],
                           capture_output=True, text=True)


def edited_run(tmp_path, corner, old, new):
    folder = tmp_path / "run"
    shutil.copytree(os.path.join(CASE, "run"), folder)
    table = folder / "timing" / "func" / corner / "sta.tsv"
    text = table.read_text()
    assert old in text
    table.write_text(text.replace(old, new))
    return str(folder)


def test_case_passes():
    result = run(os.path.join(CASE, "run"))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "func setup at SS: +120.0 ps into the change" in result.stdout
    assert "reject_2 NOR2x1 as spare_9_2 AOI21x1, +140.0 ps" in result.stdout


def test_setup_under_margin_fails(tmp_path):
    # The change's worst endpoint keeps 10 ps, under the 15 ps asked of it.
    folder = edited_run(tmp_path, "SS", "0.120000\tu_accumulator.contrib_e[0]", "0.010000\tu_accumulator.contrib_e[0]")
    result = run(folder)
    assert result.returncode == 1
    assert "keeps +10.0 ps on the change, under 15.0 ps" in result.stdout


def test_negative_hold_through_substitute_fails(tmp_path):
    folder = edited_run(tmp_path, "FF", "0.030000\tu_accumulator.contrib_e[1]", "-0.002000\tu_accumulator.contrib_e[1]")
    result = run(folder)
    assert result.returncode == 1
    assert "spare_9_2 AOI21x1, -2.0 ps" in result.stdout


def test_missing_endpoint_fails(tmp_path):
    folder = edited_run(tmp_path, "SS", "spare_9_9/D\t", "spare_9_8/D\t")
    result = run(folder)
    assert result.returncode == 1
    assert "no row for 1 of the change's endpoints, such as spare_9_9/D" in result.stdout


def test_unparsed_row_fails(tmp_path):
    folder = edited_run(tmp_path, "FF", "slack\tmin\thold\t0\t0.020000", "slack\tmin\thold\t0.020000")
    result = run(folder)
    assert result.returncode != 0
    assert "unparsed slack row" in result.stderr


def test_missing_table_fails(tmp_path):
    result = run(str(tmp_path))
    assert result.returncode != 0
    assert "no timing table" in result.stderr
