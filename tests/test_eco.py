# ==============================================================================
# test_eco.py
# Netlist reader, cone proofs and the change report on small cases
# ==============================================================================

import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import eco_cones  # noqa: E402
import netlist  # noqa: E402

LIBRARY = {
    "NAND2": {"kind": "comb", "inputs": ["A", "B"], "outputs": {"Y": "(!A) + (!B)"}},
    "INV": {"kind": "comb", "inputs": ["A"], "outputs": {"Y": "!A"}},
    "XOR2": {"kind": "comb", "inputs": ["A", "B"], "outputs": {"Y": "(A * !B) + (!A * B)"}},
    "DFF": {"kind": "ff", "inputs": ["CLK", "D"], "outputs": {"QN": "IQN"}},
}

BASE = """
module top (clk, a, b, c, y);
  input clk; input a; input b; input c; output y;
  wire n1, n2, q;
  NAND2 g1 (.A(a), .B(b), .Y(n1));
  INV g2 (.A(n1), .Y(n2));
  DFF \\r[0] (.CLK(clk), .D(n2), .QN(q));
  assign y = q;
endmodule
"""

# The same function by another structure
NEW = """
module top (clk, a, b, c, y);
  input clk; input a; input b; input c; output y;
  wire m1, m3, q;
  NAND2 h1 (.A(b), .B(a), .Y(m1));
  NAND2 h3 (.A(m1), .B(m1), .Y(m3));
  DFF \\r[0] (.CLK(clk), .D(m3), .QN(q));
  assign y = q;
endmodule
"""


def circuit(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return netlist.Circuit(netlist.Netlist(str(path)), LIBRARY)


def test_liberty_function_compiles():
    expression = netlist.compile_function("!((A1 * A2) + (B1 * B2))")
    values = {"A1": np.array([1], dtype=np.uint64), "A2": np.array([1], dtype=np.uint64),
              "B1": np.array([0], dtype=np.uint64), "B2": np.array([1], dtype=np.uint64)}
    result = eval("lambda v, ZERO: " + expression)(values, np.zeros(1, dtype=np.uint64))
    assert int(result[0]) & 1 == 0


def test_escaped_names_keep_their_brackets(tmp_path):
    base = circuit(tmp_path, "base.v", BASE)
    assert "r\\[0\\]" in base.netlist.instances


def test_proof_refutes_a_wrong_match_and_keeps_a_right_one(tmp_path):
    base = circuit(tmp_path, "base.v", BASE)
    new = circuit(tmp_path, "new.v", NEW)
    checks = [(("right",), "{new:m3} == {base:n2}"),
              (("inverted",), "{new:m3} == ~{base:n1}"),
              (("wrong",), "{new:m3} == {base:n1}")]
    failed = eco_cones.prove(checks, base, new, set(), str(tmp_path / "proof"))
    assert failed == [("wrong",)]


def test_rectify_finds_a_term(tmp_path):
    random = np.random.default_rng(3)
    old = random.integers(0, 1 << 63, size=64, dtype=np.uint64)
    literal = random.integers(0, 1 << 63, size=64, dtype=np.uint64)
    noise = random.integers(0, 1 << 63, size=(20, 64), dtype=np.uint64)
    pool = ([(f"n{index}", None) for index in range(20)] + [("term", None)],
            np.vstack([noise, literal[None, :]]))
    assert eco_cones.rectify(old | literal, old, pool) == ("or", [("term", False, None)])
    assert eco_cones.rectify(old & ~literal, old, pool) == ("and", [("term", False, None)])
    assert eco_cones.rectify(old, old, pool) is None



# A sticky flag: an event sets it, a clear drops it. The new design masks
# the event, which no term in front of D can give, but one on the event's
# net inside D's cone can.
STICKY_LIBRARY = dict(LIBRARY, AOI21={"kind": "comb", "inputs": ["A1", "A2", "B"],
                                     "outputs": {"Y": "!((A1 * A2) + B)"}})

STICKY_BASE = """
module top (clk, a, b, keep, mask, y);
  input clk; input a; input b; input keep; input mask; output y;
  wire event, d_n, d, q, q_n;
  XOR2 g1 (.A(a), .B(b), .Y(event));
  AOI21 g2 (.A1(q_n), .A2(keep), .B(event), .Y(d_n));
  INV g3 (.A(d_n), .Y(d));
  INV g4 (.A(q), .Y(q_n));
  DFF \\flag (.CLK(clk), .D(d), .QN(q));
  assign y = q;
endmodule
"""

STICKY_NEW = """
module top (clk, a, b, keep, mask, y);
  input clk; input a; input b; input keep; input mask; output y;
  wire event, masked_n, masked, d_n, d, q, q_n;
  XOR2 h1 (.A(a), .B(b), .Y(event));
  NAND2 h2 (.A(event), .B(mask), .Y(masked_n));
  INV h3 (.A(masked_n), .Y(masked));
  AOI21 h4 (.A1(q_n), .A2(keep), .B(masked), .Y(d_n));
  INV h5 (.A(d_n), .Y(d));
  INV h6 (.A(q), .Y(q_n));
  DFF \\flag (.CLK(clk), .D(d), .QN(q));
  assign y = q;
endmodule
"""


def sticky_circuit(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return netlist.Circuit(netlist.Netlist(str(path)), STICKY_LIBRARY)


def sticky(tmp_path):
    base = sticky_circuit(tmp_path, "base.v", STICKY_BASE)
    new = sticky_circuit(tmp_path, "new.v", STICKY_NEW)
    values = eco_cones.Values(1)
    base_values = base.simulate(values, eco_cones.WORDS, eco_cones.register_key)
    new_values = new.simulate(values, eco_cones.WORDS, eco_cones.register_key)
    pool = eco_cones.literal_pool(base_values, new_values, new, set(), lambda array: True)
    return base, base_values, new_values[new.pin_net("flag", "D")], pool


def test_rectify_puts_a_term_on_a_net_of_the_cone(tmp_path):
    base, base_values, wanted, pool = sticky(tmp_path)
    assert eco_cones.rectify(wanted, base_values["d"], pool) is None
    found = eco_cones.rectify_net(base, STICKY_LIBRARY, base_values, "d", wanted, pool)
    assert found == ("event", [["g2", "B"]], "and", [("mask", True, None)])


def test_rectify_net_refuses_a_net_with_other_loads(tmp_path):
    shared = STICKY_BASE.replace("output y;", "output y; output z;").replace(
        "assign y = q;", "assign y = q;\n  INV g5 (.A(event), .Y(z));")
    base = sticky_circuit(tmp_path, "shared.v", shared)
    _, _, wanted, pool = sticky(tmp_path)
    values = eco_cones.Values(1)
    base_values = base.simulate(values, eco_cones.WORDS, eco_cones.register_key)
    found = eco_cones.rectify_net(base, STICKY_LIBRARY, base_values, "d", wanted, pool)
    assert found is None or found[0] != "event"


DEF_TEXT = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - g1 NAND2x1_ASAP7_75t_L + PLACED ( 1000 2000 ) N ;
    - g2 INVx2_ASAP7_75t_L + PLACED ( 3000 2000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 5000 0 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( g1 Y ) ( g2 A ) + USE SIGNAL
      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - n2 ( g2 Y ) + USE SIGNAL
      + ROUTED M3 ( 3000 2000 ) ( * 4000 ) ;
END NETS
END DESIGN
"""


def report(tmp_path, changed_text):
    base = tmp_path / "base.def"
    changed = tmp_path / "changed.def"
    base.write_text(DEF_TEXT)
    changed.write_text(changed_text)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "eco_report.py"), "--base", str(base),
                           "--changed", str(changed)], capture_output=True, text=True)


def test_report_counts_a_rerouted_net(tmp_path):
    result = report(tmp_path, DEF_TEXT.replace("( 3000 * )", "( 4000 * )"))
    assert result.returncode == 0
    assert "nets rerouted 1, new 0, removed 0" in result.stdout
    assert "M2" in result.stdout


def test_report_fails_on_a_moved_cell(tmp_path):
    result = report(tmp_path, DEF_TEXT.replace("( 3000 2000 ) N", "( 3054 2000 ) N"))
    assert result.returncode != 0
    assert "components CHANGED" in result.stdout


def test_report_fails_on_changed_supply_wiring(tmp_path):
    result = report(tmp_path, DEF_TEXT.replace("( 5000 0 )", "( 6000 0 )"))
    assert result.returncode != 0


# ------------------------------------------------------------------------------
# Revisions: spare names and patched sources
# ------------------------------------------------------------------------------

CHANGED = """
module top (clk, a, scan_en, scan_in, y, scan_out);
  input clk; input a; input scan_en; input scan_in; output y; output scan_out;
  wire q;
  DFF spare_i01_dff_0 (.CLK(clk), .D(a), .SE(scan_en), .SI(scan_in), .QN(q));
  DFF spare_i01_dff_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(q), .QN(scan_out));
  assign y = q;
endmodule
"""

PLACE = """{"spares": [{"object": "r:u_regs.flag$_DFF_P_", "kind": "dff", "spare": "spare_i01_dff_0"},
                       {"object": "g:_001_", "kind": "inv", "spare": "spare_i01_inv_0"}]}"""


def alias(tmp_path, text):
    (tmp_path / "changed.v").write_text(text)
    (tmp_path / "place.json").write_text(PLACE)
    return subprocess.run([sys.executable, str(ROOT / "scripts/eco_alias.py"),
                           "--netlist", str(tmp_path / "changed.v"), "--place", str(tmp_path / "place.json"),
                           "--out", str(tmp_path / "named.v"), "--alias", str(tmp_path / "alias.json")],
                          capture_output=True, text=True)


def test_alias_names_used_spare_flops(tmp_path):
    result = alias(tmp_path, CHANGED)
    assert result.returncode == 0, result.stdout + result.stderr
    named = netlist.Netlist(str(tmp_path / "named.v"))
    assert "u_regs.flag$_DFF_P_" in named.instances
    assert "spare_i01_dff_1" in named.instances
    assert "spare_i01_dff_0" not in named.instances
    assert '"u_regs.flag$_DFF_P_": "spare_i01_dff_0"' in (tmp_path / "alias.json").read_text()


def test_alias_fails_on_a_spare_flop_off_its_chain(tmp_path):
    result = alias(tmp_path, CHANGED.replace(".SI(scan_in)", ".SI(1'b0)"))
    assert result.returncode != 0
    assert "spare flop spare_i01_dff_0 has left its scan chain (SI open or tied)" in result.stdout + result.stderr


def test_alias_fails_on_a_missing_spare(tmp_path):
    result = alias(tmp_path, CHANGED.replace("spare_i01_dff_0", "spare_i02_dff_0"))
    assert result.returncode != 0
    assert "spare_i01_dff_0 found 0 times" in result.stdout + result.stderr


def source(tmp_path, patch_text):
    project = tmp_path / "project"
    for name in ("rtl", "tb", "model", "tests/cases"):
        (project / name).mkdir(parents=True)
    (project / "rtl/top.sv").write_text("module top;\n  localparam ID = 1;\nendmodule\n")
    (project / "tb/rqp_tb.sv").write_text('module tb;\n  string prefix = {"tests/cases/", "x"};\nendmodule\n')
    (project / "model/model.py").write_text("")
    (project / "design.json").write_text(
        '{"files": ["rtl/top.sv"], "inc": [], "model": "model/model.py", "spec": "doc/spec.rst",'
        ' "bench": {"files": ["tb/rqp_tb.sv"], "inc": [], "data": ["tests/cases"]}}')
    (project / "fix.patch").write_text(patch_text)
    return project, subprocess.run([sys.executable, str(ROOT / "scripts/eco_source.py"),
                                    "--out", "build/eco/rev09/src", "--patch", "fix.patch"],
                                   cwd=project, capture_output=True, text=True)


PATCH = """--- a/rtl/top.sv
+++ b/rtl/top.sv
@@ -1,3 +1,3 @@
 module top;
-  localparam ID = 1;
+  localparam ID = 9;
 endmodule
"""


def test_source_applies_the_patch_to_a_copy(tmp_path):
    project, result = source(tmp_path, PATCH)
    assert result.returncode == 0, result.stdout + result.stderr
    copy = project / "build/eco/rev09/src"
    assert "ID = 9" in (copy / "rtl/top.sv").read_text()
    assert "ID = 1" in (project / "rtl/top.sv").read_text()
    design = (copy / "design.json").read_text()
    assert '"build/eco/rev09/src/rtl/top.sv"' in design and '"doc/spec.rst"' in design
    assert '"build/eco/rev09/src/tests/cases/"' in (copy / "tb/rqp_tb.sv").read_text()


def test_source_fails_on_a_patch_that_does_not_apply(tmp_path):
    project, result = source(tmp_path, PATCH.replace("ID = 1;", "ID = 2;"))
    assert result.returncode != 0
    assert "does not apply exactly" in result.stdout + result.stderr
