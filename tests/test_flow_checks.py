# ==============================================================================
# test_flow_checks.py
# Flow checks on deliberately wrong inputs
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                          capture_output=True, text=True, cwd=ROOT)


def test_clock_gate_coverage_fails_on_sparse_gating():
    result = run("clock_gate_coverage.py", CASES / "clock_gates_sparse.v")
    assert result.returncode == 1
    assert "2 of 10 flops, 20.0%" in result.stdout


def test_clock_gate_coverage_counts_spare_flops_as_ungated():
    result = run("clock_gate_coverage.py", CASES / "clock_gates_spares.v")
    assert result.returncode == 1
    assert "without the 2 unused spare flops (spare_*) 11 of 11 flops, 100.0%" in result.stdout
    assert "11 of 13 flops, 84.6%, 2 unused spare flops among the 2 ungated (limit 92%) FAIL" in result.stdout
    assert "in use" not in result.stdout


def test_clock_gate_coverage_counts_spare_flops_in_use_as_design_flops():
    result = run("clock_gate_coverage.py", CASES / "clock_gates_used_spares.v")
    assert result.returncode == 1
    assert "2 spare flops in use counted as design flops, 1 of them gated" in result.stdout
    assert "without the 2 unused spare flops (spare_*) 12 of 13 flops, 92.3%" in result.stdout
    assert "12 of 15 flops, 80.0%, 2 unused spare flops among the 3 ungated (limit 92%) FAIL" in result.stdout
    assert run("clock_gate_coverage.py", CASES / "clock_gates_used_spares.v", "--limit", 80).returncode == 0


def test_floorplan_check_fails_on_wrong_layout():
    result = run("check_floorplan.py", "--def", CASES / "floorplan_bad.def",
                 "--config", CASES / "floorplan_bad.mk", "--chains", 8)
    assert result.returncode == 1
    for fault in ("u_tok0 is N, expected FN",
                  "not flush with the north edge",
                  "pin in_valid at (0.042, 50.012) is not on the east edge",
                  "0 scan chains found, expected 8",
                  "setting MAX_ROUTING_LAYER M7 is not M6 or below",
                  "bands hold 23.1% of the M6 tracks, not a third"):
        assert fault in result.stdout
