#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_source.py  Sources of a metal revision from its patches
# ----------------------------------------------------------------------
"""Copies the frozen sources and applies a revision's patches to the copy.

rtl/, tb/, model/, tests/ and design.json are copied to the output
folder, and each patch is applied there in the order given, as by
`patch -p1`. A patch that does not apply exactly stops the copy. The
copy's design.json and the bench's case folder then name the copy's
files, because sign-off and the simulator run from the project's root.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

SOURCES = ["rtl", "tb", "model", "tests"]
BENCH = "tb/rqp_tb.sv"
CASES = '"tests/cases/"'


def relocate(path, folder):
    if path.split("/")[0] in SOURCES:
        return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, relative to the project's root")
    parser.add_argument("--patch", action="append", default=[], help="patch for patch -p1, in order")
    args = parser.parse_args()

    folder = args.out.rstrip("/")
    if os.path.isabs(folder) or folder.startswith(".."):
        sys.exit("eco_source: the copy must lie inside the project")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for name in SOURCES:
        shutil.copytree(name, os.path.join(folder, name),
                        ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))
    shutil.copy("design.json", folder)

    # Patches
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "--batch",
                                 "-d", folder, "-i", os.path.abspath(patch)],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            print(result.stderr, end="")
            sys.exit(f"eco_source: {patch} does not apply exactly")
        print(f"eco_source: applied {patch}")

    # Paths of the copy
    design_path = os.path.join(folder, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [relocate(path, folder) for path in design["files"]]
    design["inc"] = [relocate(path, folder) for path in design["inc"]]
    for key in ("files", "inc", "data"):
        design["bench"][key] = [relocate(path, folder) for path in design["bench"][key]]
    design["model"] = relocate(design["model"], folder)
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    bench_path = os.path.join(folder, BENCH)
    with open(bench_path) as handle:
        text = handle.read()
    if text.count(CASES) != 1:
        sys.exit(f"eco_source: {BENCH} names its case folder {text.count(CASES)} times, expected once")
    with open(bench_path, "w") as handle:
        handle.write(text.replace(CASES, f'"{folder}/tests/cases/"'))
    print(f"eco_source: {folder} holds the sources with {len(args.patch)} patches")


if __name__ == "__main__":
    main()
