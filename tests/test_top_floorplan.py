# ==============================================================================
# test_top_floorplan.py
# Top floorplan check on a correct and a wrong layout
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def run(case):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_top_floorplan.py"),
                           "--def", CASES / f"top_floorplan_{case}.def",
                           "--config", CASES / f"top_floorplan_{case}.tcl",
                           "--bands", ROOT / "flow" / "common" / "m6_bands.tcl",
                           "--lef", CASES / "top_floorplan_part.lef"],
                          capture_output=True, text=True, cwd=ROOT)


def test_top_floorplan_check_passes_on_correct_layout():
    result = run("good")
    assert result.returncode == 0, result.stdout
    assert "top floorplan check: pass, 0 faults" in result.stdout
    assert "north row: 12 M6 bands, 12 blocked across the spine" in result.stdout
    assert "signal pins by edge: west 2, east 2, north 4, south 1" in result.stdout


def test_top_floorplan_check_fails_on_wrong_layout():
    result = run("bad")
    assert result.returncode == 1
    for fault in ("u_part3 is N, expected S",
                  "u_rob0 is N, expected FN",
                  "u_rob0 has its pins on the west side, expected east",
                  "pin scan_in[0] at (127.040, 216.944) to (127.072, 217.344) um is on the north edge, "
                  "expected south",
                  "setting MAX_ROUTING_LAYER M8 is not M7",
                  "M6 band 20.184 to 23.064 um of u_part2 and u_part3 is not blocked across the spine",
                  "M6 wire of _00001_ at (152.984, 143.884) to (160.036, 143.916) um lies in the band"):
        assert fault in result.stdout
    assert "top floorplan check: FAIL, 9 faults" in result.stdout


def test_top_floorplan_check_fails_without_partition_outline():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_top_floorplan.py"),
                             "--def", CASES / "top_floorplan_good.def",
                             "--config", CASES / "top_floorplan_good.tcl",
                             "--bands", ROOT / "flow" / "common" / "m6_bands.tcl"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "no LEF size for rqp_part" in result.stdout
