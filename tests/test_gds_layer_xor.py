# ==============================================================================
# test_gds_layer_xor.py
# Layers held unchanged between two small GDS files
# ==============================================================================

import pathlib
import subprocess
import sys

import klayout.db as kdb

ROOT = pathlib.Path(__file__).resolve().parents[1]

LYP = """<?xml version="1.0" encoding="utf-8"?>
<layer-properties>
 <properties><name>15/0 M1 drawing</name><source>15/0@1</source></properties>
 <properties><name>20/0 M2 drawing</name><source>20/0@1</source></properties>
</layer-properties>
"""


def write(path, m1_boxes, m2_boxes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    for (layer, boxes) in ((15, m1_boxes), (20, m2_boxes)):
        index = layout.layer(layer, 0)
        for box in boxes:
            top.shapes(index).insert(kdb.Box(*box))
    layout.write(str(path))


def run(tmp_path, changed_m1):
    (tmp_path / "layers.lyp").write_text(LYP)
    write(tmp_path / "base.gds", [(0, 0, 1000, 100)], [(0, 0, 100, 1000)])
    write(tmp_path / "changed.gds", changed_m1, [(0, 0, 100, 1000), (500, 0, 600, 1000)])
    return subprocess.run([sys.executable, str(ROOT / "scripts/gds_layer_xor.py"),
                           "--base", str(tmp_path / "base.gds"), "--changed", str(tmp_path / "changed.gds"),
                           "--lyp", str(tmp_path / "layers.lyp"), "--out", str(tmp_path / "xor.txt"),
                           "--threads", "1", "--unchanged", "M1"], capture_output=True, text=True)


def test_m1_kept_when_a_new_shape_lies_inside_the_old(tmp_path):
    result = run(tmp_path, [(0, 0, 1000, 100), (200, 20, 300, 80)])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "M1 unchanged, pass" in result.stdout
    assert "20/0 M2 drawing" in (tmp_path / "xor.txt").read_text().splitlines()[-1]


def test_m1_fails_when_it_differs(tmp_path):
    result = run(tmp_path, [(0, 0, 1200, 100)])
    assert result.returncode == 1
    assert "M1 (15/0) differs FAIL" in result.stdout
