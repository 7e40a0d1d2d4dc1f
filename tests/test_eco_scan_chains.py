# ==============================================================================
# test_eco_scan_chains.py
# Chain report of a metal change from the start's report
# ==============================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BASE = CASES / "scan_description_spares.v"
REPORT = CASES / "scan_description_eco_base.txt"
PLACE = CASES / "scan_description_eco_place.json"


def run(tmp_path, place=PLACE, report=REPORT, base=BASE):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_scan_chains.py"), "--base-netlist", str(base),
                           "--top", "scan_description_top", "--base-report", str(report), "--place", str(place),
                           "--out", str(tmp_path / "scan_chains.txt")],
                          capture_output=True, text=True, cwd=ROOT)


def changed_place(tmp_path, spare="spare_i00_dff_0", clock="clk"):
    place = json.loads(PLACE.read_text())
    place["spares"][1]["spare"] = spare
    place["domains"] = {register: clock for register in place["domains"]}
    path = tmp_path / "place.json"
    path.write_text(json.dumps(place))
    return path


def test_spare_flop_in_use_keeps_the_chains(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "u_new.q$_SDFF_PP0_ on spare flop spare_i00_dff_0 keeps its place 2 of chain 0" in result.stdout
    assert (tmp_path / "scan_chains.txt").read_text() == REPORT.read_text()


def test_spare_flop_off_the_chains_fails(tmp_path):
    result = run(tmp_path, changed_place(tmp_path, spare="spare_i00_dff_9"))
    assert result.returncode == 1
    assert "spare flop spare_i00_dff_9 for u_new.q$_SDFF_PP0_ lies on 0 chains, not one FAIL" in result.stdout
    assert not (tmp_path / "scan_chains.txt").exists()


def test_spare_flop_on_another_clock_fails(tmp_path):
    result = run(tmp_path, changed_place(tmp_path, clock="pclk"))
    assert result.returncode == 1
    assert "lies between elements on clk in chain 0, so it would need a lockup latch FAIL" in result.stdout


def test_start_report_unlike_the_start_netlist_fails(tmp_path):
    report = tmp_path / "base.txt"
    report.write_text(REPORT.read_text().replace("1           4", "1           5"))
    result = run(tmp_path, report=report)
    assert result.returncode == 1
    assert "start chain 1 traces to 4 flops ending at t1_a, the report gives 5 ending at t1_a FAIL" in result.stdout
