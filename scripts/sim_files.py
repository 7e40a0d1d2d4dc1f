# ======================================================================
# sim_files.py : file lists for the own simulation checks
# ======================================================================
"""File lists of the design for the own simulation checks: the RTL of
design.json, optionally patched in a copy, the SRAM model, the kit's cell
models and any bench files."""

import glob
import json
import os
import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[1]
SRAM_MODEL = "tb/models/fakeram_256x128.sv"
VOLTAGES = ("R", "L", "SL")


def kit_cells(path):
    """Write the kit's RVT cell models once for each threshold voltage.
    The kit ships behavioural models of RVT alone, and the LVT and SLVT
    cells differ from them only in timing."""
    path = pathlib.Path(path)
    stdcell = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(glob.glob(str(stdcell / "asap7sc7p5t_*.v"))) + [str(stdcell / "empty.v")]
    if not all(os.path.exists(source) for source in sources) or len(sources) < 2:
        raise SystemExit(f"cell models not found in {stdcell}")
    if path.exists() and all(path.stat().st_mtime >= os.stat(source).st_mtime for source in sources):
        return path
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as out:
        for source in sources:
            text = open(source).read()
            for voltage in VOLTAGES:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{voltage}", text))
    return path


def patched_copy(files, patches, work):
    """Copy the sources under work/src and apply each patch there."""
    source = pathlib.Path(work) / "src"
    if source.exists():
        shutil.rmtree(source)
    for name in files:
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(source), "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"patch {patch} does not apply: {result.stdout}{result.stderr}")
    return [str(source / name) for name in files]


def file_list(work, design="design.json", bench=False, extra=(), patches=(), cells=None):
    spec = json.load(open(ROOT / design))
    rtl = list(spec["files"])
    if patches:
        rtl = patched_copy(rtl, patches, work)
    else:
        rtl = [str(ROOT / name) for name in rtl]
    cells = kit_cells(cells or pathlib.Path(work).parent / "cells" / "asap7_cells.v")
    files = rtl + [str(ROOT / SRAM_MODEL), str(cells)]
    files += [str(ROOT / name) for name in extra]
    if bench:
        files += [str(ROOT / name) for name in spec["bench"]["files"]]
    pathlib.Path(work).mkdir(parents=True, exist_ok=True)
    path = pathlib.Path(work) / "files.f"
    path.write_text("\n".join(files) + "\n")
    return path
