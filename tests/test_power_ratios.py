# ==============================================================================
# test_power_ratios.py
# Power ratio check on deliberately bad reports
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def ratios(idle):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_ratios.py"),
                           "--full", CASES / "power_full.json", "--quarter", CASES / "power_quarter.json",
                           "--idle", CASES / idle],
                          capture_output=True, text=True, cwd=ROOT)


def test_idle_above_limit_fails():
    result = ratios("power_idle_high.json")
    assert result.returncode == 1
    assert "idle / full 20.0% (limit 15%) FAIL" in result.stdout
    assert "quarter / full 30.0% (limit 40%) pass" in result.stdout


def test_missing_macro_figure_fails():
    result = ratios("power_idle_missing.json")
    assert result.returncode == 1
    assert "no figure macro_power_mw FAIL" in result.stdout
    assert result.stdout.rstrip().endswith("FAIL")


def block_ratios(block_idle):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "power_ratios.py"),
                           "--full", CASES / "power_full.json", "--quarter", CASES / "power_quarter.json",
                           "--idle", CASES / "power_idle_high.json", "--blocks", "4",
                           "--block-full", CASES / "power_full.json",
                           "--block-quarter", CASES / "power_quarter.json",
                           "--block-idle", CASES / block_idle],
                          capture_output=True, text=True, cwd=ROOT)


def test_blocks_add_to_each_workload():
    result = block_ratios("power_idle_high.json")
    assert result.returncode == 1
    assert "idle / full 20.0% (limit 15%) FAIL" in result.stdout
    assert "with 4 blocks" in result.stdout


def test_missing_block_report_fails():
    result = block_ratios("power_idle_missing.json")
    assert result.returncode == 1
    assert "no figure macro_power_mw FAIL" in result.stdout
