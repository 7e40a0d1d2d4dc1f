# ==============================================================================
# test_handoff_sdc.py
# Hand-off constraints check on helper-bound and clean files
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "scripts"))

import check_handoff_sdc  # noqa: E402


def lint(tmp_path, *files):
    command = [sys.executable, str(ROOT / "scripts" / "check_handoff_sdc.py"), "--lint-only",
               "--timer", "sta -no_splash -exit", "--out", str(tmp_path / "out")]
    for path in files:
        command += ["--sdc", str(path)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_clean_file_passes(tmp_path):
    result = lint(tmp_path, CASES / "handoff_sdc_clean.sdc")
    assert result.returncode == 0, result.stdout
    assert "0 faults" in result.stdout and result.stdout.rstrip().endswith("PASS")


def test_helper_file_fails(tmp_path):
    result = lint(tmp_path, CASES / "handoff_sdc_bad.sdc")
    assert result.returncode == 1
    assert "handoff_sdc_bad.sdc:13: sources another file" in result.stdout
    assert "handoff_sdc_bad.sdc:13: names a file (/opt/signoff/sdc.tcl)" in result.stdout
    assert "handoff_sdc_bad.sdc:14: calls the sign-off helper (at_mean_arrival)" in result.stdout
    assert "handoff_sdc_bad.sdc:9: depends on the flow variable clock_tree_built" in result.stdout
    assert "at_mean_arrival is not a command of the plain timer" in result.stdout
    assert result.stdout.rstrip().endswith("FAIL")


def test_one_bad_file_fails_the_set(tmp_path):
    result = lint(tmp_path, CASES / "handoff_sdc_clean.sdc", CASES / "handoff_sdc_bad.sdc")
    assert result.returncode == 1


def test_missing_file_fails(tmp_path):
    result = lint(tmp_path, tmp_path / "absent.sdc")
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_unbalanced_file_fails(tmp_path):
    broken = tmp_path / "broken.sdc"
    broken.write_text("create_clock -name clk -period 888.8 [get_ports clk\n")
    result = lint(tmp_path, broken)
    assert result.returncode == 1
    assert "cannot parse" in result.stdout


def test_unset_variable_and_procedure_fail(tmp_path):
    text = (CASES / "handoff_sdc_clean.sdc").read_text().replace("set outside_pin", "set other_pin")
    path = tmp_path / "procedure.sdc"
    path.write_text(text + "proc budget {} { return 150 }\n")
    faults, _ = check_handoff_sdc.lint(path)
    assert any("reads outside_pin, which the file has not set" in fault for fault in faults)
    assert any("proc is no SDC command" in fault for fault in faults)


def test_message_while_reading_fails():
    log = ("Warning 1212: kit.lib line 3, timing group from output port.\n"
           "check_handoff_sdc: sdc begin\n"
           "Warning 350: rqp_part.func.sdc line 62, object 'in_valid' not found.\n"
           "check_handoff_sdc: sdc end\n")
    faults = check_handoff_sdc.session_faults("rqp_part func SS", 0, log, "session.log")
    assert faults == ["rqp_part func SS: while reading the SDC, Warning 350: rqp_part.func.sdc line 62, "
                      "object 'in_valid' not found."]
    assert check_handoff_sdc.session_faults("rqp_part func SS", 0, "Warning 1212: x\n", "session.log")
