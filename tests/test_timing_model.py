# ==============================================================================
# test_timing_model.py
# Timing model check on deliberately wrong models
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]

MODEL = """library (small) {
  lu_table_template (scalar_template) { variable_1 : related_pin_transition ; index_1 ("1") ; }
  cell (small) {
    pin (clk) { direction : input ; clock : true ; }
    pin (data_in) {
      direction : input ;
      timing () {
        related_pin : "clk" ; timing_type : setup_rising ;
        rise_constraint (scalar_template) { values ("SETUP") ; }
        fall_constraint (scalar_template) { values ("SETUP") ; }
      }
      timing () {
        related_pin : "clk" ; timing_type : hold_rising ;
        rise_constraint (scalar_template) { values ("HOLD") ; }
        fall_constraint (scalar_template) { values ("HOLD") ; }
      }
    }
    pin (data_out) {
      direction : output ;
      timing () {
        related_pin : "clk" ; timing_type : rising_edge ;
        cell_rise (scalar_template) { values ("LATE") ; }
        cell_fall (scalar_template) { values ("LATE") ; }
      }
      timing () {
        related_pin : "clk" ; timing_type : rising_edge ; sdf_cond : "min" ;
        cell_rise (scalar_template) { values ("EARLY") ; }
        cell_fall (scalar_template) { values ("EARLY") ; }
      }
    }
  }
}
"""

# Flat figures: input setup 100 ps (period 1000, latest arrival 900), input
# hold 20 ps, output arrivals 300 to 400 ps.
FIGURES = """corner SS partitions 4 load 10.0
clock clk port clk period 1000.0
input data_in (clk ^) r 20.0:900.0 f 20.0:900.0
output data_out (clk ^) r 300.0:400.0 f 300.0:400.0
done
"""


def check(tmp_path, setup=100.0, hold=20.0, late=400.0, early=300.0, pessimism=None):
    model = MODEL.replace("SETUP", str(setup)).replace("HOLD", str(hold))
    model = model.replace("LATE", str(late)).replace("EARLY", str(early))
    (tmp_path / "model.lib").write_text(model)
    (tmp_path / "flat.txt").write_text(FIGURES)
    command = [sys.executable, str(ROOT / "scripts" / "check_timing_model.py"),
               "--model", f"SS={tmp_path / 'model.lib'}", "--figures", f"SS={tmp_path / 'flat.txt'}",
               "--tolerance", "10"]
    if pessimism is not None:
        command += ["--pessimism", str(pessimism)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


def test_matching_model_passes(tmp_path):
    result = check(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "timing model check PASS" in result.stdout


def test_optimistic_setup_fails(tmp_path):
    result = check(tmp_path, setup=88.0, pessimism=25)
    assert result.returncode == 1
    assert "data_in rise setup: model 88.0 ps, flat 100.0 ps, optimistic by 12.0" in result.stdout


def test_optimistic_minimum_arrival_fails(tmp_path):
    result = check(tmp_path, early=312.0, pessimism=25)
    assert result.returncode == 1
    assert "optimistic by 12.0" in result.stdout


def test_pessimistic_hold_within_bound_passes(tmp_path):
    result = check(tmp_path, hold=40.0, pessimism=25)
    assert result.returncode == 0, result.stdout


def test_pessimistic_hold_beyond_bound_fails(tmp_path):
    result = check(tmp_path, hold=50.0, pessimism=25)
    assert result.returncode == 1
    assert "pessimistic by 30.0" in result.stdout


def test_symmetric_without_pessimism_bound(tmp_path):
    result = check(tmp_path, hold=40.0)
    assert result.returncode == 1
    assert "pessimistic by 20.0" in result.stdout
