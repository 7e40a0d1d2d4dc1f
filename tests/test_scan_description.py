# ==============================================================================
# test_scan_description.py
# Scan chains traced through assignments in a netlist
# ==============================================================================

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
NETLIST = CASES / "scan_description_block.v"
STITCH = CASES / "scan_description_stitch.log"
CHANGED = CASES / "scan_description_eco.v"

# SCAN_DESCRIPTION may name another copy of the script, such as an older one.
SCRIPT = pathlib.Path(os.environ.get("SCAN_DESCRIPTION", ROOT / "scripts" / "scan_description.py"))

CHAINS = {
    0: ["t0_a", "t0_b", "t0_c"],
    1: ["u_leaf/l0_a", "u_leaf/l0_b", "u_leaf/l0_c", "t1_a"],
    2: ["u_leaf/l1_a", "u_leaf/l1_b"],
}


SPARES = """ wire spare_i00_one;
 wire spare_i00_zero;
 TIEHIx1_ASAP7_75t_L spare_i00_tiehi (.H(spare_i00_one));
 TIELOx1_ASAP7_75t_L spare_i00_tielo (.L(spare_i00_zero));
 DFFHQNx1_ASAP7_75t_L spare_i00_dff_0 (.CLK(spare_i00_zero), .D(spare_i00_zero), .QN());
 DFFHQNx1_ASAP7_75t_L spare_i00_dff_1 (.CLK(spare_i00_zero), .D(spare_i00_one));
 ICGx1_ASAP7_75t_L spare_i00_icg_0 (.CLK(spare_i00_zero), .ENA(spare_i00_zero), .SE(spare_i00_one), .GCLK());
 INVx2_ASAP7_75t_L spare_i00_inv_0 (.A(spare_i00_one));
"""


def run(tmp_path, netlist=NETLIST, stitch=STITCH):
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(netlist), "--top", "scan_description_top",
                           "--stitch", str(stitch), "--out", str(tmp_path / "chains.txt"),
                           "--order", str(tmp_path / "order.txt")],
                          capture_output=True, text=True, cwd=ROOT)


def read_order(path):
    chains = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[0] == "chain":
            elements = chains.setdefault(int(words[1]), {"ends": words[2:4], "elements": []})["elements"]
        else:
            elements.append(tuple(words))
    return chains


def variant(tmp_path, old, new, source=NETLIST):
    text = source.read_text()
    assert old in text
    path = tmp_path / source.name
    path.write_text(text.replace(old, new))
    return path


def test_chains_pass_through_assignments(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 chains, 9 of 9 flops (9 scan flops, 0 spare flops in use), 0 faults" in result.stdout
    chains = read_order(tmp_path / "order.txt")
    assert sorted(chains) == [0, 1, 2]
    for index, flops in CHAINS.items():
        assert chains[index]["ends"] == [f"scan_in[{index}]", f"scan_out[{index}]"]
        assert [name for kind, clock, name in chains[index]["elements"]] == flops
        assert {kind for kind, clock, name in chains[index]["elements"]} == {"flop"}


def test_clocks_are_traced_back_through_assignments(tmp_path):
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    for index, chain in read_order(tmp_path / "order.txt").items():
        assert [clock for kind, clock, name in chain["elements"]] == ["clk"] * len(CHAINS[index])
    table = (tmp_path / "chains.txt").read_text()
    assert "    1  scan_in[1]   scan_out[1]      4        0  no        clk 4" in table


def test_chain_to_two_places_fails(tmp_path):
    netlist = variant(tmp_path, "assign scan_out[1] = t1_a_qn;", "assign scan_out[1] = c0_out;")
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "chain 1: c0_out leads to" in result.stdout
    assert "5 flops on chains against 9 scan flops and 0 spare flops in use" in result.stdout


def test_open_assignment_fails(tmp_path):
    netlist = variant(tmp_path, "assign scan_out[1] = l1_b_qn;", "assign scan_out[1] = l1_a_qn;")
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "chain 2:" in result.stdout and "FAIL" in result.stdout


def test_stitch_of_another_length_fails(tmp_path):
    stitch = variant(tmp_path, "chain 1 has 4 flops, ends at t1_a", "chain 1 has 3 flops, ends at l0_c", STITCH)
    result = run(tmp_path, stitch=stitch)
    assert result.returncode == 1
    assert "chain 1: 4 flops ending at t1_a, the stitch gave 3 ending at l0_c FAIL" in result.stdout


def test_spare_flops_are_left_out(tmp_path):
    netlist = variant(tmp_path, " assign clk_local = clk;", SPARES + " assign clk_local = clk;")
    result = run(tmp_path, netlist)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan description: 2 unused spare flops (spare_*) left out of the chains" in result.stdout
    assert "3 chains, 9 of 9 flops (9 scan flops, 0 spare flops in use), 0 faults" in result.stdout
    table = (tmp_path / "chains.txt").read_text()
    assert "3 chains, 9 flops of which 0 spare flops in use, 0 flops without scan, 2 unused spare flops left out" \
        in table


def test_plain_flop_beside_spares_fails(tmp_path):
    netlist = variant(tmp_path, " assign clk_local = clk;",
                      SPARES.replace("spare_i00_dff_1 (", "u_stray (") + " assign clk_local = clk;")
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "scan description: 1 flops without scan FAIL" in result.stdout
    assert "1 unused spare flops (spare_*) left out of the chains" in result.stdout


# ------------------------------------------------------------------------------
# Spare flop in use behind a multiplexer of spare gates
# ------------------------------------------------------------------------------
def changed_stitch(tmp_path):
    return variant(tmp_path, "chain 0 has 3 flops, ends at t0_c", "chain 0 has 4 flops, ends at t0_c", STITCH)


def test_chain_runs_through_a_spare_flop_in_use(tmp_path):
    result = run(tmp_path, CHANGED, changed_stitch(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan description: 1 spare flops in use, expected on the chains: spare_i00_dff_0" in result.stdout
    assert "scan description: 1 unused spare flops (spare_*) left out of the chains" in result.stdout
    assert "3 chains, 10 of 10 flops (9 scan flops, 1 spare flops in use), 0 faults" in result.stdout
    chains = read_order(tmp_path / "order.txt")
    assert [name for kind, clock, name in chains[0]["elements"]] == ["t0_a", "t0_b", "spare_i00_dff_0", "t0_c"]
    table = (tmp_path / "chains.txt").read_text()
    assert "    0  scan_in[0]   scan_out[0]      4        0  yes       clk 4" in table


def test_spare_flop_in_use_left_out_fails(tmp_path):
    text = CHANGED.read_text()
    for old, new in ((".SI(eco_q)", ".SI(t0_inverted)"), (".B1(t0_inverted)", ".B1(spare_i00_zero)")):
        assert old in text
        text = text.replace(old, new)
    netlist = tmp_path / "left_out.v"
    netlist.write_text(text)
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "scan description: 9 flops on chains against 9 scan flops and 1 spare flops in use FAIL" in result.stdout
    assert "scan description: spare flop spare_i00_dff_0 is in use and on no chain FAIL" in result.stdout


def test_multiplexer_open_to_functional_data_in_shift_fails(tmp_path):
    netlist = variant(tmp_path, ".A1(eco_enable)", ".A1(d)", CHANGED)
    result = run(tmp_path, netlist, changed_stitch(tmp_path))
    assert result.returncode == 1
    assert "scan description: chain 0: t0_b_qn leads to nothing FAIL" in result.stdout
    assert "scan description: spare flop spare_i00_dff_0 is in use and on no chain FAIL" in result.stdout
