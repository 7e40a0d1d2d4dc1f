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


def run(bands, out, layout=CASES / "abstract_bands_top.def"):
    return subprocess.run([sys.executable, str(SCRIPT), "--def", layout,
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


def test_straps_become_supply_pins(tmp_path):
    out = tmp_path / "open.lef"
    result = run(2, out)
    assert result.returncode == 0, result.stdout
    text = out.read_text()
    vdd = text[text.index("PIN VDD"):text.index("END VDD")]
    vss = text[text.index("PIN VSS"):text.index("END VSS")]
    assert "LAYER M9 ;" in vdd and "RECT 4.000 1.000 6.000 19.000 ;" in vdd
    assert "LAYER M9 ;" in vss and "RECT 14.000 1.000 16.000 19.000 ;" in vss
    assert "LAYER M9" not in text[text.index("OBS"):]
    assert "(VDD 1, VSS 1), 0 M9 obstructions left pass" in result.stdout


def test_missing_strap_fails(tmp_path):
    layout = tmp_path / "no_vss.def"
    text = (CASES / "abstract_bands_top.def").read_text()
    layout.write_text(text.replace("ROUTED M9 2000 + SHAPE STRIPE ( 15000 1000 ) ( * 19000 )",
                                   "ROUTED M8 2000 + SHAPE STRIPE ( 15000 1000 ) ( * 19000 )"))
    result = run(2, tmp_path / "open.lef", layout)
    assert result.returncode == 1
    assert "VSS 0" in result.stdout and "FAIL" in result.stdout
