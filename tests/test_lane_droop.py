# ==============================================================================
# test_lane_droop.py
# Lane droop estimate on a small layout
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def droop(power="lane_droop_power.tsv", *extra):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "lane_droop.py"),
                           "--def", CASES / "lane_droop.def", "--netlist", CASES / "lane_droop.v",
                           "--spef", CASES / "lane_droop.spef", "--power", CASES / power,
                           "--vdd-voltage", CASES / "lane_droop_vdd.csv",
                           "--vss-voltage", CASES / "lane_droop_vss.csv",
                           "--liberty", CASES / "lane_droop_cells.lib", "--lef", CASES / "lane_droop_cells.lef",
                           "--period-ns", "0.8333", "--pass-registers", "none", *extra],
                          capture_output=True, text=True, cwd=ROOT)


def test_region_and_grid_figures():
    result = droop()
    assert result.returncode == 0, result.stdout
    assert "3.0 um, 5 logic cells" in result.stdout
    assert "0.01 pF in 1 cells" in result.stdout
    assert "of 1 cells" in result.stdout
    assert "0.50 mV, 0.50 mV at 0.02 mA" in result.stdout
    assert "43.750 ohm" in result.stdout
    assert result.stdout.rstrip().endswith("PASS")


def test_tighter_target_fails():
    result = droop("lane_droop_power.tsv", "--target-pct", "2")
    assert result.returncode == 1
    assert result.stdout.rstrip().endswith("against 2% FAIL")


def test_lane_cell_without_power_fails():
    result = droop("lane_droop_power_short.tsv")
    assert result.returncode == 1
    assert "1 of 2 lane cells not in the power table, e.g. u_lane[0].mul FAIL" in result.stdout
