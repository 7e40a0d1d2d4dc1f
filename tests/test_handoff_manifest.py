# ==============================================================================
# test_handoff_manifest.py
# Sign-off verdicts that the hand-off set takes
# ==============================================================================

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import handoff_manifest  # noqa: E402

PENDING = "top-rev9:frozen:layer/M1  tool: the check stops on a layer that it cannot read\n" \
          "top-rev9:slack:hold  0.5 ps short, repair next\n"


def report(tmp_path, failed_items):
    checks = {"frozen": {"status": "open" if failed_items else "pass",
                         "items": [{"name": "layers/V0", "status": "pass"}]
                         + [{"name": name, "status": "fail"} for name in failed_items]}}
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"name": "top-rev9", "verdict": "OPEN" if failed_items else "PASS",
                                "checks": checks, "inputs": {}}))
    return path


def judge(tmp_path, failed_items, pending=PENDING):
    (tmp_path / "pending").write_text(pending)
    faults, notes = [], []
    handoff_manifest.check_report(report(tmp_path, failed_items), True, faults, {},
                                  handoff_manifest.tool_rows(tmp_path / "pending"), notes)
    return faults, notes


def test_open_on_a_tool_row_alone_is_taken_and_named(tmp_path):
    faults, notes = judge(tmp_path, ["layer/M1"])
    assert faults == []
    assert notes and "top-rev9:frozen:layer/M1" in notes[0]


def test_open_on_a_row_without_tool_fails(tmp_path):
    faults, _ = judge(tmp_path, ["layer/M1"], pending="top-rev9:frozen:layer/M1  not yet routed\n")
    assert faults and "not listed as tool: rows: top-rev9:frozen:layer/M1" in faults[0]


def test_pass_needs_no_row(tmp_path):
    faults, notes = judge(tmp_path, [])
    assert faults == [] and notes == []
