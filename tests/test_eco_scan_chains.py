# ==============================================================================
# test_eco_scan_chains.py
# Chain report of a metal change from the base's report
# ==============================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BASE = CASES / "scan_description_block.v"
CHANGED = CASES / "scan_description_eco.v"
REPORT = CASES / "scan_description_eco_base.txt"
PLACE = CASES / "scan_description_eco_place.json"


def run(tmp_path, place=PLACE, report=REPORT):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_scan_chains.py"), "--base-netlist", str(BASE),
                           "--top", "scan_description_top", "--base-report", str(report), "--place", str(place),
                           "--out", str(tmp_path / "scan_chains.txt")],
                          capture_output=True, text=True, cwd=ROOT)


def changed_place(tmp_path, clock="clk", **link):
    place = json.loads(PLACE.read_text())
    place["scan"]["clk"].update(link)
    place["scan"] = {clock: place["scan"]["clk"]}
    path = tmp_path / "place.json"
    path.write_text(json.dumps(place))
    return path


def test_report_carries_the_links_and_matches_the_changed_netlist(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk link t0_b -> spare_i00_dff_0 -> t0_c lies on chain 0, now 4 flops" in result.stdout
    assert (tmp_path / "scan_chains.txt").read_text().splitlines() == [
        "port    flops  lockups  last",
        "0           4        0  t0_c",
        "1           4        0  t1_a",
        "2           2        0  l1_b",
    ]
    traced = subprocess.run([sys.executable, str(ROOT / "scripts" / "scan_description.py"), "--netlist", str(CHANGED),
                             "--top", "scan_description_top", "--stitch", str(tmp_path / "scan_chains.txt"),
                             "--out", str(tmp_path / "chains.txt")],
                            capture_output=True, text=True, cwd=ROOT)
    assert traced.returncode == 0, traced.stdout
    assert "3 chains, 10 of 10 flops (9 scan flops, 1 spare flops in use), 0 faults" in traced.stdout


def test_link_between_flops_that_are_not_neighbours_fails(tmp_path):
    result = run(tmp_path, changed_place(tmp_path, to="t0_a"))
    assert result.returncode == 1
    assert "clk link: t0_b is followed by t0_a on 0 base chains, not one FAIL" in result.stdout
    assert not (tmp_path / "scan_chains.txt").exists()


def test_link_on_another_clock_fails(tmp_path):
    result = run(tmp_path, changed_place(tmp_path, clock="pclk"))
    assert result.returncode == 1
    assert "pclk link: chain 0 runs on clk there, so the new flops would need a lockup latch FAIL" in result.stdout


def test_base_report_unlike_the_base_netlist_fails(tmp_path):
    report = tmp_path / "base.txt"
    report.write_text(REPORT.read_text().replace("1           4", "1           5"))
    result = run(tmp_path, report=report)
    assert result.returncode == 1
    assert "base chain 1 traces to 4 flops ending at t1_a, the report gives 5 ending at t1_a FAIL" in result.stdout
