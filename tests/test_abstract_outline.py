# ==============================================================================
# test_abstract_outline.py
# Abstract shapes held inside the macro outline
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "scripts" / "check_abstract_outline.py"
CLEAN = CASES / "abstract_outline_clean.lef"


def run(*paths):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, paths)],
                          capture_output=True, text=True, cwd=ROOT)


def variant(tmp_path, old, new):
    text = CLEAN.read_text()
    assert old in text
    path = tmp_path / "variant.lef"
    path.write_text(text.replace(old, new))
    return path


def test_clean_abstract_passes():
    result = run(CLEAN)
    assert result.returncode == 0, result.stdout
    assert "7 shapes, 0 outside" in result.stdout
    assert result.stdout.rstrip().endswith("abstract outline PASS")


def test_bloated_obstructions_fail():
    result = run(CASES / "abstract_outline_bloated.lef")
    assert result.returncode == 1
    assert "line 45: OBS M1 passes the outline south by 0.023 um, north by 0.023 um FAIL" in result.stdout
    assert "line 47: OBS M6 passes the outline south by 0.023 um FAIL" in result.stdout
    assert "line 48: OBS M6 passes the outline north by 0.023 um FAIL" in result.stdout
    assert "3 outside, farthest 0.023 um FAIL" in result.stdout


def test_one_bad_file_fails_the_run():
    result = run(CLEAN, CASES / "abstract_outline_bloated.lef")
    assert result.returncode == 1
    assert result.stdout.rstrip().endswith("abstract outline FAIL")


def test_pin_outside_fails(tmp_path):
    result = run(variant(tmp_path, "RECT MASK 1 12.876 4.32 12.96 4.344 ;", "RECT MASK 1 12.876 4.32 12.99 4.344 ;"))
    assert result.returncode == 1
    assert "PIN data_out[0] M4 passes the outline east by 0.03 um FAIL" in result.stdout


def test_polygon_outside_fails(tmp_path):
    result = run(variant(tmp_path, "12.96 7.664 0 7.664 ;", "12.96 8.7 0 8.7 ;"))
    assert result.returncode == 1
    assert "PIN VDD M6 passes the outline north by 0.06 um FAIL" in result.stdout


def test_unparsed_rect_fails(tmp_path):
    result = run(variant(tmp_path, "RECT  0 4.32 0.084 4.344 ;", "RECT  0 4.32 0.084 ;"))
    assert result.returncode == 1
    assert "line 22: cannot read: RECT  0 4.32 0.084 ; FAIL" in result.stdout


def test_rect_without_semicolon_fails(tmp_path):
    result = run(variant(tmp_path, "RECT  0 0 12.96 8.64 ;", "RECT  0 0 12.96 8.64"))
    assert result.returncode == 1
    assert "cannot read: RECT  0 0 12.96 8.64 FAIL" in result.stdout


def test_missing_size_fails(tmp_path):
    result = run(variant(tmp_path, "SIZE 12.96 BY 8.64 ;", ""))
    assert result.returncode == 1
    assert "macro outline_block has no SIZE FAIL" in result.stdout


def test_missing_file_fails(tmp_path):
    result = run(tmp_path / "absent.lef")
    assert result.returncode == 1
    assert "cannot read" in result.stdout and "FAIL" in result.stdout


def test_file_without_macro_fails(tmp_path):
    path = tmp_path / "empty.lef"
    path.write_text("VERSION 5.8 ;\nEND LIBRARY\n")
    result = run(path)
    assert result.returncode == 1
    assert "no macro FAIL" in result.stdout
