#!/usr/bin/env python3
# ======================================================================
# equiv.py : eqcheck proof of a netlist against the RTL
# ======================================================================

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

NLDM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
FAMILIES = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]


def liberty_files():
    names = []
    for family in FAMILIES:
        for threshold in THRESHOLDS:
            prefix = f"asap7sc7p5t_{family}_{threshold}_SS_nldm_"
            names += [os.path.join(NLDM, name) for name in sorted(os.listdir(NLDM)) if name.startswith(prefix)]
    return names + [os.path.join(NLDM, "fakeram_256x128.lib")]


def copy_liberty(source, folder):
    # eqcheck takes plain Liberty, so the kit's gzipped files are unpacked
    name = os.path.basename(source).removesuffix(".gz")
    target = os.path.join(folder, name)
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer)
    return os.path.join("in", name)


def drop_output_ports(text, top, ports):
    # Scan outputs exist in the netlist alone; they become plain wires
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    kept = [port.strip() for port in header.group(1).split(",") if port.strip() not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text = re.sub(r"\boutput\s+(\[\d+:\d+\]\s+)?%s\s*;" % re.escape(port),
                      lambda match: "wire " + (match.group(1) or "") + port + ";", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design JSON with top and files")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True, help="hints folder of the synthesis run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE held in the proof")
    parser.add_argument("--wall", type=int, default=1200)
    arguments = parser.parse_args()

    root = os.getcwd()
    with open(arguments.design) as handle:
        design = json.load(handle)
    top = design["top"]
    sources = [os.path.join(root, name) for name in design["files"]]

    # eqcheck refuses paths through a link and inputs in its own folder
    out = os.path.realpath(arguments.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)
    libraries = [copy_liberty(name, inputs) for name in liberty_files()]
    shutil.copytree(arguments.hints, os.path.join(inputs, "hints"))

    # Reference from the RTL
    reference = ["gatesyn", "ref", "--top", top, "-o", os.path.join(inputs, "ref.v"),
                 "--findings", os.path.join(out, "findings.txt")]
    for library in ("asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", "fakeram_256x128.lib"):
        reference += ["--lib", os.path.join(inputs, library)]
    for port in arguments.remove_port:
        reference += ["--remove-port", port]
    subprocess.run(reference + sources, check=True, cwd=out)

    # Netlist copy without the inserted outputs
    with open(arguments.netlist) as handle:
        netlist = drop_output_ports(handle.read(), top, arguments.remove_port)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)

    # Job
    held = ", ".join(item.replace("=", ": ") for item in arguments.hold)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{name}'" for name in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{name}'" for name in arguments.clock) + "]",
        "hints: ['in/hints']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {arguments.wall}",
    ]
    if held:
        job.append("constants: {" + held + "}")
    if len(arguments.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out, capture_output=True, text=True)
    verdict = [line for line in result.stdout.splitlines() if "Verdict:" in line]
    print(verdict[-1] if verdict else result.stdout[-2000:])
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
