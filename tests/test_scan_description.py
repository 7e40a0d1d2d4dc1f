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
SPARES = CASES / "scan_description_spares.v"

# SCAN_DESCRIPTION may name another copy of the script, such as an older one.
SCRIPT = pathlib.Path(os.environ.get("SCAN_DESCRIPTION", ROOT / "scripts" / "scan_description.py"))

CHAINS = {
    0: ["t0_a", "t0_b", "t0_c"],
    1: ["u_leaf/l0_a", "u_leaf/l0_b", "u_leaf/l0_c", "t1_a"],
    2: ["u_leaf/l1_a", "u_leaf/l1_b"],
}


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
    assert "3 chains, 9 of 9 flops (9 scan flops, 0 spare flops), 0 faults" in result.stdout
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
    assert "5 flops on chains against 9 scan flops and 0 spare flops" in result.stdout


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


# ------------------------------------------------------------------------------
# Spare flops in the chains
# ------------------------------------------------------------------------------
def spare_stitch(tmp_path):
    return variant(tmp_path, "chain 0 has 3 flops, ends at t0_c", "chain 0 has 5 flops, ends at t0_c", STITCH)


def test_spare_flops_lie_on_the_chains(tmp_path):
    result = run(tmp_path, SPARES, spare_stitch(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 chains, 11 of 11 flops (9 scan flops, 2 spare flops), 0 faults" in result.stdout
    chains = read_order(tmp_path / "order.txt")
    assert [(name, clock) for kind, clock, name in chains[0]["elements"]] == [
        ("t0_a", "clk"), ("spare_i00_dff_0", "clk"), ("spare_i00_dff_1", "clk"), ("t0_b", "clk"), ("t0_c", "clk")]
    table = (tmp_path / "chains.txt").read_text()
    assert "3 chains, 11 flops of which 2 spare flops (0 in use), 0 flops without scan" in table


def test_spare_flop_in_use_keeps_its_place(tmp_path):
    netlist = variant(tmp_path, ".D(spare_i00_zero),\n    .SE(scan_en),\n    .SI(t0_a_qn)",
                      ".D(d),\n    .SE(scan_en),\n    .SI(t0_a_qn)", SPARES)
    result = run(tmp_path, netlist, spare_stitch(tmp_path))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "scan description: 1 spare flops in use: spare_i00_dff_0" in result.stdout
    assert "(1 in use)" in (tmp_path / "chains.txt").read_text()


def test_spare_flop_off_the_chains_fails(tmp_path):
    netlist = variant(tmp_path, ".SI(spare_i00_dff_0_qn)", ".SI(spare_i00_zero)", SPARES)
    netlist = variant(tmp_path, ".A(spare_i00_dff_1_qn)", ".A(spare_i00_dff_0_qn)", netlist)
    result = run(tmp_path, netlist)
    assert result.returncode == 1
    assert "scan description: 10 flops on chains against 9 scan flops and 2 spare flops FAIL" in result.stdout
    assert "scan description: spare flop spare_i00_dff_1 is on no chain FAIL" in result.stdout


def test_chain_ending_on_a_spare_flop_fails(tmp_path):
    netlist = variant(tmp_path, ".SI(t0_a_qn)", ".SI(t0_c_qn)", SPARES)
    netlist = variant(tmp_path, ".A(spare_i00_dff_1_qn)", ".A(t0_a_qn)", netlist)
    netlist = variant(tmp_path, "assign scan_out[0] = t0_c_qn;", "assign scan_out[0] = spare_i00_dff_1_qn;", netlist)
    result = run(tmp_path, netlist, spare_stitch(tmp_path))
    assert result.returncode == 1
    assert "chain 0 ends on spare flop spare_i00_dff_1, which is unknown after reset FAIL" in result.stdout


def test_plain_flop_beside_spares_fails(tmp_path):
    netlist = variant(tmp_path, " XOR2x1_ASAP7_75t_L",
                      " DFFHQNx1_ASAP7_75t_L u_stray (.CLK(clk), .D(d), .QN());\n XOR2x1_ASAP7_75t_L", SPARES)
    result = run(tmp_path, netlist, spare_stitch(tmp_path))
    assert result.returncode == 1
    assert "scan description: 1 flops without scan FAIL" in result.stdout
