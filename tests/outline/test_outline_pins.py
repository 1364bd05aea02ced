import os
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "flow", "checks", "outline_pins.py")
CASES = os.path.join(ROOT, "tests", "cases", "outline")
REFERENCE = os.path.join(CASES, "small_block_pins.txt")


def check(lef, reference=REFERENCE):
    return subprocess.run([sys.executable, SCRIPT, "check", "--lef", lef, "--reference", reference],
                          capture_output=True, text=True)


def edited(tmp_path, *changes):
    # The small case with each (old, new) pair replaced
    with open(os.path.join(CASES, "small_block.lef")) as handle:
        text = handle.read()
    for old, new in changes:
        assert old in text
        text = text.replace(old, new)
    path = tmp_path / "edited.lef"
    path.write_text(text)
    return str(path)


def test_same_lef_passes():
    result = check(os.path.join(CASES, "small_block.lef"))
    assert result.returncode == 0, result.stdout
    assert "OUTLINE AND PINS small_block PASS" in result.stdout


def test_reference_is_written_again_unchanged(tmp_path):
    out = tmp_path / "pins.txt"
    subprocess.run([sys.executable, SCRIPT, "reference", "--lef", os.path.join(CASES, "small_block.lef"),
                    "--macro", "small_block", "--build", "the hand-written case", "--out", str(out)], check=True,
                   capture_output=True, cwd=ROOT)
    with open(REFERENCE) as handle:
        committed = handle.read().splitlines()[1:]
    assert out.read_text().splitlines()[1:] == committed


def test_pin_moved_by_one_nm_fails():
    result = check(os.path.join(CASES, "small_block_pin_moved.lef"))
    assert result.returncode == 1
    assert ("FAIL  pin feed_valid: M4 RECT 0 3.552 0.084 3.576 in the reference, "
            "M4 RECT 0 3.553 0.084 3.577 in the LEF") in result.stdout
    assert "FAIL (1 difference)" in result.stdout


def test_outline_change_fails():
    result = check(os.path.join(CASES, "small_block_outline.lef"))
    assert result.returncode == 1
    assert "FAIL  size: 10.8 8.1 in the reference, 10.854 8.1 in the LEF" in result.stdout
    assert "FAIL  obstructions: 2 only in the reference" in result.stdout


def test_other_layer_fails(tmp_path):
    lef = edited(tmp_path, ("LAYER M5 ;\n        RECT  5.28", "LAYER M6 ;\n        RECT  5.28"))
    result = check(lef)
    assert result.returncode == 1
    assert "FAIL  pin merged_valid: M5 RECT 5.28 0 5.304 0.084 in the reference, M6 RECT" in result.stdout


def test_missing_and_extra_pins_fail(tmp_path):
    result = check(edited(tmp_path, ("PIN clk_core", "PIN clk_main"), ("END clk_core", "END clk_main")))
    assert result.returncode == 1
    assert "FAIL  pin clk_core: missing from the LEF" in result.stdout
    assert "FAIL  pin clk_main: not in the reference" in result.stdout


def test_origin_fails(tmp_path):
    result = check(edited(tmp_path, ("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  ORIGIN 0 0.27 ;")))
    assert result.returncode == 1
    assert "FAIL  origin: 0 0 in the reference, 0 0.27 in the LEF" in result.stdout


def test_same_polygon_from_another_corner_passes(tmp_path):
    lef = edited(tmp_path, ("POLYGON 0 0 0 8.1 6.48 8.1 6.48 5.4 10.8 5.4 10.8 0 ;\n    LAYER M2",
                            "POLYGON 10.8 5.4 10.8 0 0 0 0 8.1 6.48 8.1 6.48 5.4 ;\n    LAYER M2"))
    assert check(lef).returncode == 0


def test_statement_not_understood_fails(tmp_path):
    result = check(edited(tmp_path, ("    USE POWER ;", "    USE POWER ;\n    ANTENNAGATEAREA 0.06 ;")))
    assert result.returncode == 1
    assert "pin VDD: statement not understood: ANTENNAGATEAREA" in result.stdout


def test_cut_lef_fails(tmp_path):
    lef = edited(tmp_path, ("END small_block\nEND LIBRARY\n", "END small_block\n"))
    result = check(lef)
    assert result.returncode == 1
    assert "no END LIBRARY" in result.stdout


def test_missing_lef_fails(tmp_path):
    result = check(str(tmp_path / "none.lef"))
    assert result.returncode == 1
    assert "missing input" in result.stdout
