# ==============================================================================
# test_own_checks.py
# Own checks on deliberately wrong inputs
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


def check(target, folder, **variables):
    settings = [f"{name}={value}" for name, value in variables.items()]
    return subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/checks.mk", target,
                           f"CHECKS_DIR={folder}", *settings],
                          capture_output=True, text=True, cwd=ROOT, timeout=900)


def test_slvt_share_fails_above_limit():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "slvt_share.py"), CASES / "slvt_heavy.v"],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "4 SLVT of 10 cells, 40.0%" in result.stdout


def test_slvt_share_is_not_lowered_by_spare_cells(tmp_path):
    netlist = tmp_path / "slvt_spares.v"
    netlist.write_text((CASES / "slvt_heavy.v").read_text().replace(
        " TAPCELL_ASAP7_75t_R tap1 ();",
        " TIELOx1_ASAP7_75t_L spare_i00_tielo (.L(spare_i00_zero));\n"
        " INVx2_ASAP7_75t_L spare_i00_inv_0 (.A(spare_i00_zero));\n"
        " TAPCELL_ASAP7_75t_R tap1 ();"))
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "slvt_share.py"), netlist],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 1
    assert "without the 2 spare cells (spare_*) 4 SLVT of 10 cells, 40.0%" in result.stdout
    assert "4 SLVT of 12 cells, 33.3%" in result.stdout and result.stdout.rstrip().endswith("FAIL")


def test_sram_enable_check_fails_on_enable_held_high(tmp_path):
    result = check("check-sram-enable", tmp_path, CHECK_RUNS="test=single",
                   CHECK_PATCH=CASES / "sram_enable_always.patch")
    assert result.returncode != 0
    assert "u_part0.u_coef_store.u_coef0:" in result.stdout
    assert "sram enable check:" in result.stdout and result.stdout.rstrip().endswith("FAIL")


def test_scale_loop_fails_on_three_extra_stages(tmp_path):
    result = check("check-scale-loop", tmp_path, CHECK_RUNS="test=single",
                   CHECK_PATCH=CASES / "scale_loop_long.patch")
    assert result.returncode != 0
    assert "scale loop check: longest 10 cycles" in result.stdout


def test_reset_x_check_fails_on_ready_without_reset(tmp_path):
    result = check("check-reset-x", tmp_path, CHECK_PATCH=CASES / "ready_without_reset.patch")
    assert result.returncode != 0
    assert "reset x: coef_ready unknown" in result.stdout
    assert "1 of 8 control outputs unknown after reset" in result.stdout


def test_scan_shift_fails_on_broken_chain(tmp_path):
    result = check("check-scan", tmp_path, SCAN_NETLISTS=CASES / "scan_broken.v", SCAN_TOP="scan_broken",
                   SCAN_CHAINS=2, SCAN_CLOCKS="clk")
    assert result.returncode != 0
    assert "chain 0: 3 flops, output inverted" in result.stdout
    assert "chain 1: scan_out[1] does not follow scan_in[1]" in result.stdout


def scan_spares(tmp_path, old=None, new=None):
    netlist = CASES / "scan_spares.v"
    if old:
        text = netlist.read_text()
        assert old in text
        netlist = tmp_path / "scan_spares.v"
        netlist.write_text(text.replace(old, new))
    return check("check-scan", tmp_path, SCAN_NETLISTS=netlist, SCAN_TOP="scan_spares", SCAN_CHAINS=2,
                 SCAN_CLOCKS="clk")


def test_scan_shift_runs_through_spare_flops(tmp_path):
    result = scan_spares(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 scan flops, 0 other flops, 2 spare flops (0 in use)" in result.stdout
    assert "  chain 0: 3 flops, output inverted" in result.stdout
    assert "  chain 1: 2 flops, output true" in result.stdout
    assert "2 of 2 chains shift, holding 5 of 5 flops (3 scan flops, 2 spare flops) pass" in result.stdout


def test_scan_shift_runs_through_a_spare_flop_in_use(tmp_path):
    result = scan_spares(tmp_path, ".D(spare_i00_zero), .SE(scan_en), .SI(a0)", ".D(d), .SE(scan_en), .SI(a0)")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 scan flops, 0 other flops, 2 spare flops (1 in use)" in result.stdout
    assert "2 of 2 chains shift, holding 5 of 5 flops (3 scan flops, 2 spare flops) pass" in result.stdout


def test_scan_shift_fails_on_spare_flop_off_the_chains(tmp_path):
    result = scan_spares(tmp_path, ".SI(s1)", ".SI(scan_in[1])")
    assert result.returncode != 0
    assert "  chain 1: 1 flops, output inverted" in result.stdout
    assert "  the chains hold 4 flops against 3 scan flops and 2 spare flops FAIL" in result.stdout


def test_scan_shift_fails_on_spare_flop_without_shift_clock(tmp_path):
    result = scan_spares(tmp_path, ".ENA(scan_en), .SE(scan_en)", ".ENA(spare_i00_zero), .SE(spare_i00_zero)")
    assert result.returncode != 0
    assert "chain 0: scan_out[0] does not follow scan_in[0]" in result.stdout


def test_scan_shift_fails_on_plain_flop_beside_spares(tmp_path):
    result = scan_spares(tmp_path, " TIEHIx1", " DFFHQNx1_ASAP7_75t_L u_stray (.CLK(clk), .D(d), .QN());\n TIEHIx1")
    assert result.returncode != 0
    assert "  1 flops are not scan flops, against full scan FAIL" in result.stdout
