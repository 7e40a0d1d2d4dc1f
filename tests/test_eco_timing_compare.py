# ==============================================================================
# test_eco_timing_compare.py
# Flow's final timing against a sign-off report on small cases
# ==============================================================================

import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "eco_timing_compare.py"
sys.path.insert(0, str(ROOT / "scripts"))

import eco_timing_compare  # noqa: E402

SUMMARY = """\
func   ss   setup        25.0 ps  u_a.in_ready$_SDFF_PP0_/D
func   ss   hold         31.4 ps  u_reset.out$_DFF_P_/SI
func   ff   setup       190.4 ps  u_gate.u_icg/ENA
func   ff   hold          9.6 ps  u_reset.out$_DFF_P_/SI
"""

ITEMS = {
    "setup/func/SS": "0.025061 ns (at least 0), u_b.hidden[6]$_SDFFE_PP0P_/QN to u_a.in_ready$_SDFF_PP0_/D",
    "output_setup/func/SS": "0.10278 ns (at least 0), u_c.skid[14]$_DFFE_PP_/QN to scan_out[38]",
    "hold/func/SS": "0.031425 ns (at least 0), u_reset.stage$_DFF_P_/QN to u_reset.out$_DFF_P_/SI",
    "output_hold/func/SS": "0.13431 ns (at least 0), u_d.prdata[27]$_SDFFE_PP0P_/QN to prdata[27]",
    "pulse_width/func/SS": "0.31993 ns (at least 0), u_part2/clk",
    "setup/func/FF": "0.18817 ns (at least 0), coef_valid to u_gate.u_icg/ENA",
    "hold/func/FF": "0.009629 ns (at least 0), u_reset.stage$_DFF_P_/QN to u_reset.out$_DFF_P_/SI",
}


def run(tmp_path, summary=SUMMARY, items=ITEMS, *options):
    flow = tmp_path / "6_final_timing.txt"
    flow.write_text(summary)
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"checks": {"slack": {"items": [{"name": name, "status": "pass", "text": text}
                                                                  for name, text in items.items()]}}}))
    return subprocess.run([sys.executable, str(SCRIPT), "--flow", str(flow), "--signoff", str(report), *options],
                          capture_output=True, text=True)


def test_agreeing_reports_pass(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "4 of 4 paths agree" in result.stdout


def test_output_items_count_only_where_worse(tmp_path):
    items = dict(ITEMS)
    items["output_setup/func/SS"] = "0.0201 ns (at least 0), u_c.skid[14]$_DFFE_PP_/QN to scan_out[38]"
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"checks": {"slack": {"items": [{"name": name, "text": text}
                                                                  for name, text in items.items()]}}}))
    paths = eco_timing_compare.signoff_paths(report)
    assert paths[("func", "SS", "setup")] == (20.1, "scan_out[38]")
    assert paths[("func", "SS", "hold")][1] == "u_reset.out$_DFF_P_/SI"


def test_first_path_group_in_place_of_the_worst_fails(tmp_path):
    summary = SUMMARY.replace("25.0 ps  u_a.in_ready$_SDFF_PP0_/D", "178.3 ps  u_d.config_ack$_SDFFE_PP0P_/D")
    result = run(tmp_path, summary)
    assert result.returncode == 1
    assert "endpoint differs" in result.stdout


def test_slack_beyond_the_tolerance_fails(tmp_path):
    result = run(tmp_path, SUMMARY, ITEMS, "--tolerance", "2")
    assert result.returncode == 1
    assert "slack differs" in result.stdout


def test_missing_corner_fails(tmp_path):
    summary = "\n".join(line for line in SUMMARY.splitlines() if " ff " not in line) + "\n"
    result = run(tmp_path, summary)
    assert result.returncode == 1
    assert "missing in the flow" in result.stdout


def test_old_summary_without_endpoints_fails(tmp_path):
    result = run(tmp_path, "ss         setup       178.3 ps\n")
    assert result.returncode == 1
    assert "unparsed line" in result.stdout
