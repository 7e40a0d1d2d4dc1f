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
    assert "shift  FF  hold no figure | lockup hold none  FAIL (session did not finish, no hold figure" \
        in result.stdout
    assert "flat timing FAIL" in result.stdout


def test_clean_sessions_pass():
    result = judge("flat_timing_pass.txt")
    assert result.returncode == 0
    assert result.stdout.count("  pass") == 4
    assert "boundary   none ps | lockup hold 4702.5 ps  pass" in result.stdout
    assert result.stdout.rstrip().endswith("flat timing PASS")


def test_lockup_hops_judged_in_shift():
    result = judge("flat_timing_lockup.txt")
    assert result.returncode == 1
    assert "shift  SS " in result.stdout
    assert "hold of scan_lockup_0 not timed" in result.stdout
    assert "hold of scan_lockup_1 within clk, not between the clocks" in result.stdout
    assert "negative hold slack on scan_lockup_1" in result.stdout
    assert "unparsed: flat_timing shift FF hold lockup scan_lockup_0 junk" in result.stdout
    assert "flat timing FAIL" in result.stdout


def test_missing_lockup_lines_fail():
    text = (CASES / "flat_timing_pass.txt").read_text()
    kept = "\n".join(line for line in text.splitlines() if " lockup" not in line)
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "flat_timing.py"), "--logs", "/dev/stdin"],
                            input=kept, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "no lockup count, 2 expected" in result.stdout
    assert "0 of 2 lockup hops reported for hold" in result.stdout
