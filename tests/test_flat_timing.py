# ==============================================================================
# test_flat_timing.py
# Flat timing verdict on short session logs
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def judge(case):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_timing.py"),
                           "--logs", CASES / case],
                          capture_output=True, text=True, cwd=ROOT)


def test_hold_miss_fails():
    result = judge("flat_timing_fail.txt")
    assert result.returncode == 1
    assert "func   FF  hold WNS    -3.2 TNS    -11.5 boundary   -3.2 ps  FAIL (negative hold slack)" \
        in result.stdout
    assert "func   SS " in result.stdout and "flat timing FAIL" in result.stdout


def test_session_without_figures_fails():
    result = judge("flat_timing_cut.txt")
    assert result.returncode == 1
    assert "shift  FF  hold no figure  FAIL (session did not finish, no hold figure)" in result.stdout
    assert "flat timing FAIL" in result.stdout


def test_clean_sessions_pass():
    result = judge("flat_timing_pass.txt")
    assert result.returncode == 0
    assert result.stdout.count("  pass") == 4
    assert "boundary   none ps  pass" in result.stdout
    assert result.stdout.rstrip().endswith("flat timing PASS")
