# ==============================================================================
# test_speed_classes.py
# Classes of the speed study's setup paths
# ==============================================================================

import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import speed_classes  # noqa: E402


@pytest.mark.parametrize("level, start, end, expected", [
    ("part", "u_coef_store.u_coef0.u_ram", "u_coef_store.weight[3]$_DFFE_PP_/D", "coefficient SRAM read"),
    ("part", "u_coef_store.u_coef0.u_ram", "u_coef_store.u_coef0.test_fail$_SDFFE_PP0P_/D",
     "memory test and resets"),
    ("part", "u_absmax.max_valid$_SDFF_PP0_/QN", "max_valid", "partition ports"),
    ("part", "u_coef_store.weight[114]$_DFFE_PP_/QN", "u_lane[14].u_mac.product[18]$_DFFE_PP_/D", "MAC lanes"),
    ("part", "u_bfp.convert_count[1]$_SDFFE_PP0P_/QN", "u_bfp.stage_shift[1][0]$_DFFE_PP_/D", "BF16 to BFP"),
    ("part", "u_quantize.reciprocal[3]$_DFFE_PP_/QN", "u_quantize.product[3][23]$_DFFE_PP_/D",
     "maximum and quantizer"),
    ("top", "coef_valid", "u_root_coef.u_icg/ENA", "top ports"),
    ("top", "u_scale.pair_max[29]$_DFFE_PP_/QN", "u_part2/recip_scale[3]", "scale loop"),
    ("top", "u_coef_in.part_coef_data[30]$_DFFE_PP_/QN", "u_part3/coef_data[30]", "partition ports"),
    ("top", "u_rob.write_part[2]$_DFFE_PP_/QN", "u_rob.u_rob1.u_ram/wd_in[5]", "reorder-buffer SRAMs"),
    ("top", "u_regs.hidden[7]$_SDFFE_PP0P_/QN", "u_rob.read_addr[1]$_SDFFE_PP0P_/D", "register handshakes"),
    ("top", "rst_core_n$_DFF_P_/QN", "rst_part_n[3]$_DFF_P_/D", "memory test and resets"),
    ("flat", "u_coef_in.part_coef_data[30]$_DFFE_PP_/QN", "u_part3/u_coef_store.x$_DFF_P_/D",
     "partition ports"),
    ("flat", "u_part0/u_lane[1].u_mac.a$_DFF_P_/QN", "u_part0/u_lane[1].u_mac.b$_DFF_P_/D", "MAC lanes"),
])
def test_classes(level, start, end, expected):
    assert speed_classes.classify(level, start, end) == expected


def write(tmp_path, text):
    path = tmp_path / "part_ss.txt"
    path.write_text(text)
    return path


GOOD = ("worst setup -1.0\ntns setup -1.0\nfailing setup 1\nendpoints setup 2\n"
        "path -1.0 u_bfp.a$_DFF_P_/QN max_valid\npath 5.0 u_bfp.a$_DFF_P_/QN u_bfp.b$_DFF_P_/D\n")


def test_endpoints_read(tmp_path):
    summary, paths = speed_classes.read_endpoints(write(tmp_path, GOOD))
    assert summary["failing"] == "setup 1" and len(paths) == 2


@pytest.mark.parametrize("text", [
    GOOD + "Warning: something else\n",                 # an unparsed line
    GOOD.replace("endpoints setup 2", "endpoints setup 3"),  # a path line missing
    GOOD.replace("failing setup 1", "failing setup 0"),      # counts that differ
    GOOD.replace("tns setup -1.0\n", ""),                    # a summary line missing
])
def test_endpoints_refused(tmp_path, text):
    with pytest.raises(ValueError):
        speed_classes.read_endpoints(write(tmp_path, text))
