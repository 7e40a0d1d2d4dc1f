# ==============================================================================
# test_abstract_bands.py
# Reserved M6 bands opened in the top abstract
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
SCRIPT = ROOT / "flow" / "rqp_top" / "abstract_bands.py"


def run(bands, out):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", CASES / "abstract_bands_top.def",
                           "--lef", CASES / "abstract_bands_top.lef", "--out", out, "--bands", str(bands)],
                          capture_output=True, text=True, cwd=ROOT)


def test_bands_are_cut_from_m6_only(tmp_path):
    out = tmp_path / "open.lef"
    result = run(2, out)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    assert "RECT 0.000 0.000 20.000 2.000 ;" in text
    assert "RECT 0.000 4.000 20.000 12.000 ;" in text
    assert "RECT 0.000 14.000 20.000 20.000 ;" in text
    assert "RECT 0 0 20 20 ;" in text


def test_missing_band_fails(tmp_path):
    result = run(3, tmp_path / "open.lef")
    assert result.returncode == 1
    assert "FAIL" in result.stdout
