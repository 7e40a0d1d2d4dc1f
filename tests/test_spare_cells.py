# ==============================================================================
# test_spare_cells.py
# Spare-cell list and tie check on small DEFs
# ==============================================================================

import csv
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
CLEAN = CASES / "spare_cells_clean.def"
USED = CASES / "spare_cells_used.def"
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def run(tmp_path, layout, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "spare_cells.py"), "--def", str(layout),
                           "--out", str(tmp_path / "spares.csv"), *arguments],
                          capture_output=True, text=True, cwd=ROOT)


def variant(tmp_path, *replacements, source=CLEAN):
    text = source.read_text()
    for old, new in replacements:
        assert old in text
        text = text.replace(old, new)
    path = tmp_path / "variant.def"
    path.write_text(text)
    return path


def rows(tmp_path):
    with open(tmp_path / "spares.csv") as stream:
        return {row["instance"]: row for row in csv.DictReader(stream)}


def test_clean_islands_pass(tmp_path):
    result = run(tmp_path, CLEAN)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "8 spares left and 0 in use in 2 islands, 24 inputs of spares left, 0 not tied or driven, 0 faults" \
        in result.stdout
    assert "spare cells in use" not in result.stdout
    assert "  all          1      0      1      0      1      0      1      3      1       8     4" in result.stdout
    assert "spare_i01_xor2_0 input B is tied by spare_i00_tiehi" in result.stdout
    listed = rows(tmp_path)
    assert len(listed) == 12
    assert listed["spare_i00_icg_0"] == {
        "instance": "spare_i00_icg_0", "cell": "ICGx1_ASAP7_75t_L", "kind": "icg", "island": "00",
        "x_um": "6.858", "y_um": "1.35", "orientation": "FS",
        "tie_nets": "CLK=clk ENA=scan_en SE=scan_en"}
    assert listed["spare_i00_dff_0"]["tie_nets"] == "CLK=spare_i00_gclk D=spare_i00_zero SE=scan_en SI=scan_in"
    assert listed["spare_i01_tielo"]["tie_nets"] == "L=spare_i01_zero"


def test_liberty_gives_the_same_list(tmp_path):
    reference = tmp_path / "lef"
    reference.mkdir()
    assert run(reference, CLEAN).returncode == 0
    libraries = ["asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
                 "asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz", "asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz"]
    arguments = ["--no-kit-lef"] + [word for name in libraries for word in ("--liberty", str(LIBERTY / name))]
    result = run(tmp_path, CLEAN, *arguments)
    assert result.returncode == 0, result.stdout + result.stderr
    assert (tmp_path / "spares.csv").read_text() == (reference / "spares.csv").read_text()


def test_floating_input_fails(tmp_path):
    result = run(tmp_path, CASES / "spare_cells_floating.def")
    assert result.returncode == 1
    assert "spare_i00_nand2_0 input B is on no net FAIL" in result.stdout
    assert "1 not tied or driven" in result.stdout and result.stdout.rstrip().endswith("FAIL")
    assert rows(tmp_path)["spare_i00_nand2_0"]["tie_nets"] == "A=spare_i00_one B="


def test_level_without_spares_fails(tmp_path):
    result = run(tmp_path, CASES / "spare_cells_none.def")
    assert result.returncode == 1
    assert "no spare cell (spare_iNN_KIND_K)" in result.stdout
    assert "0 spares left and 0 in use in 0 islands" in result.stdout


def test_input_on_a_functional_net_fails(tmp_path):
    layout = variant(tmp_path, ("( spare_i01_xor2_0 A ) ", ""),
                     ("- d ( PIN d ) ( u_reg D )", "- d ( PIN d ) ( u_reg D ) ( spare_i01_xor2_0 A )"))
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert "spare_i01_xor2_0 input A is on net d with no tie driver, driven by PIN/d FAIL" in result.stdout


def test_spare_flop_off_the_chain_fails(tmp_path):
    layout = variant(tmp_path, ("( spare_i01_dff_1 SI ) ", ""), ("( spare_i01_dff_1 D )", "( spare_i01_dff_1 D ) "
                                                                 "( spare_i01_dff_1 SI )"))
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert "spare_i01_dff_1 shift input SI is on tie net spare_i01_zero, off the scan chains or clock tree FAIL" \
        in result.stdout


def test_spare_gate_without_clock_fails(tmp_path):
    layout = variant(tmp_path, ("( spare_i00_icg_0 CLK ) ", ""))
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert "spare_i00_icg_0 input CLK is on no net FAIL" in result.stdout


def test_spare_gate_with_enable_on_a_buffer_of_scan_enable_stays_unused(tmp_path):
    layout = variant(tmp_path, ("( spare_i00_icg_0 ENA ) ", ""),
                     ("    - u_out INVx2", "    - u_scan_buffer BUFx2_ASAP7_75t_L + PLACED ( 3780 270 ) N ;\n"
                                          "    - u_out INVx2"),
                     ("    - scan_in ( PIN scan_in )", "    - scan_en_buffered ( u_scan_buffer Y ) "
                                                     "( spare_i00_icg_0 ENA ) + USE SIGNAL ;\n"
                                                     "    - scan_in ( PIN scan_in )"),
                     ("( u_reg SE )", "( u_reg SE ) ( u_scan_buffer A )"))
    result = run(tmp_path, layout)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "8 spares left and 0 in use" in result.stdout
    assert rows(tmp_path)["spare_i00_icg_0"]["tie_nets"] == "CLK=clk ENA=scan_en_buffered SE=scan_en"


def test_spare_gate_with_enable_tied_high_is_in_use(tmp_path):
    layout = variant(tmp_path, ("( spare_i00_icg_0 ENA ) ", ""),
                     ("( spare_i00_nand2_0 B )\n", "( spare_i00_nand2_0 B ) ( spare_i00_icg_0 ENA )\n"))
    result = run(tmp_path, layout)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "7 spares left and 1 in use" in result.stdout
    assert "spare_i00_icg_0" not in rows(tmp_path)


def test_spare_gate_with_enable_off_scan_enable_and_open_fails(tmp_path):
    layout = variant(tmp_path, ("( spare_i00_icg_0 ENA ) ", ""))
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert "spare_i00_icg_0 input ENA is on no net FAIL" in result.stdout


def test_spare_flop_with_data_from_logic_is_in_use(tmp_path):
    layout = variant(tmp_path, ("( spare_i00_dff_0 D ) ", ""),
                     ("- d ( PIN d ) ( u_reg D )", "- d ( PIN d ) ( u_reg D ) ( spare_i00_dff_0 D )"))
    result = run(tmp_path, layout)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "7 spares left and 1 in use" in result.stdout
    assert "spare_i00_dff_0" not in rows(tmp_path)


def test_spare_in_use_with_every_input_tied_fails(tmp_path):
    layout = variant(tmp_path, ("- q_n ( u_reg QN ) ( u_out A )", "- q_n ( u_reg QN )"),
                     ("( spare_i00_inv_0 Y )", "( spare_i00_inv_0 Y ) ( u_out A )"))
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert "spare_i00_inv_0 is in use with 1 pins on its output, but every input is still tied FAIL" \
        in result.stdout
    assert "7 spares left and 1 in use" in result.stdout


def test_names_and_cells_off_the_convention_fail(tmp_path):
    layout = variant(tmp_path, ("spare_i01_dff_1 SDF", "spare_i01_flop_1 SDF"),
                     ("( spare_i01_dff_1 D )", "( spare_i01_flop_1 D )"),
                     ("spare_i00_inv_0 INVx2", "spare_i00_inv_0 BUFx2"))
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert "spare_i01_flop_1 does not follow the naming" in result.stdout
    assert "spare_i00_inv_0 is a BUFx2_ASAP7_75t_L, no inv cell FAIL" in result.stdout


def test_missing_layout_fails(tmp_path):
    result = run(tmp_path, tmp_path / "absent.def")
    assert result.returncode == 1
    assert "cannot read the inputs" in result.stdout


def test_spares_in_use_leave_the_list(tmp_path):
    result = run(tmp_path, USED)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "5 spares left and 3 in use in 2 islands, 17 inputs of spares left, 0 not tied or driven, 0 faults" \
        in result.stdout
    left, used = result.stdout.split("spare cells in use, by island and kind:")
    assert "  all          0      0      0      0      1      0      1      2      1       5     4" in left
    assert "  all          1      0      1      0      0      0      0      1      0       3     0" in used
    listed = rows(tmp_path)
    assert sorted(name for name, row in listed.items() if row["kind"] not in ("tiehi", "tielo")) == [
        "spare_i00_dff_0", "spare_i00_icg_0", "spare_i01_aoi22_0", "spare_i01_dff_1", "spare_i01_xor2_0"]


def test_floating_spare_beside_spares_in_use_fails(tmp_path):
    layout = variant(tmp_path, ("( spare_i01_dff_1 D ) ", ""), source=USED)
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert "spare_i01_dff_1 input D is on no net FAIL" in result.stdout
    assert "5 spares left and 3 in use in 2 islands, 17 inputs of spares left, 1 not tied or driven, 1 faults" \
        in result.stdout


def test_spare_in_use_with_an_undriven_input_fails(tmp_path):
    layout = variant(tmp_path, ("( u_reg D ) ( spare_i00_nand2_0 B )",
                                "( u_reg D ) ;\n    - eco_open ( spare_i00_nand2_0 B )"), source=USED)
    result = run(tmp_path, layout)
    assert result.returncode == 1
    assert "spare_i00_nand2_0 input B is on net eco_open with no driver, though the spare is in use FAIL" \
        in result.stdout
