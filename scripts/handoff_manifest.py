#!/usr/bin/env python3
# ======================================================================
# handoff_manifest.py : gather the hand-off set and its manifest
# ======================================================================
"""Copy the hand-off files into one folder and write a manifest with the
SHA-256 of each, the run that made it and the commit. Sign-off and power
reports are held against the files they judged: every input that a
report lists must still be the file in the build and the checkout, so
that the whole set comes from one layout and one state of the sources."""

import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_item(text):
    """DEST=SOURCE@RUN"""
    destination, rest = text.split("=", 1)
    source, run = rest.rsplit("@", 1)
    return destination, pathlib.Path(source), run


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def tool_rows(path):
    """Keys of the pending list whose reason blames the sign-off command."""
    keys = set()
    if path.is_file():
        for line in path.read_text().splitlines():
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[1].startswith("tool:"):
                keys.add(parts[0])
    return keys


def open_items(report):
    """NAME:CHECK:ITEM of every item that did not pass."""
    name = report.get("name", "")
    return [f"{name}:{check}:{item['name']}" for check, body in sorted(report.get("checks", {}).items())
            if body.get("status") not in ("pass", "n/a") for item in body.get("items", [])
            if item.get("status") not in ("pass", "n/a")]


def check_report(path, signoff, faults, digests, tools, notes):
    """Verdict of a sign-off or power report, and its inputs against the files now.

    An open verdict is taken only when every item that did not pass stands in
    the pending list as a fault of the sign-off command ('tool:'), and each
    such item is named in the manifest."""
    report = json.loads(path.read_text())
    if signoff and report.get("verdict") == "OPEN":
        items = open_items(report)
        blamed = [item for item in items if item in tools]
        if not items or len(blamed) != len(items):
            faults.append(f"{path}: verdict OPEN with items not listed as tool: rows: "
                          f"{', '.join(sorted(set(items) - set(blamed))) or 'none named'}")
        notes.extend(f"open by a fault of the sign-off command: {item} ({path})" for item in blamed)
    elif signoff and report.get("verdict") != "PASS":
        faults.append(f"{path}: verdict {report.get('verdict')}, not PASS")
    if not signoff:
        status = report.get("checks", {}).get("power", {}).get("status")
        if status != "pass":
            faults.append(f"{path}: power check {status}, not pass")
    for name, recorded in sorted(report.get("inputs", {}).items()):
        current = ROOT / name
        if not current.is_file():
            faults.append(f"{path}: judged {name}, which is gone")
            continue
        if name not in digests:
            digests[name] = sha256(current)
        if digests[name] != recorded:
            faults.append(f"{path}: judged {name} with SHA-256 {recorded[:12]}, the file now has "
                          f"{digests[name][:12]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--file", action="append", default=[], metavar="DEST=SOURCE@RUN")
    parser.add_argument("--signoff", action="append", default=[], metavar="DEST=REPORT@RUN",
                        help="whole sign-off report, which must pass")
    parser.add_argument("--power", action="append", default=[], metavar="DEST=REPORT@RUN",
                        help="power report, whose power check must pass")
    parser.add_argument("--pending", type=pathlib.Path, default=ROOT / "signoff" / "pending",
                        help="pending list, whose tool: rows may leave a sign-off report open")
    args = parser.parse_args()

    items = [(parse_item(text), kind) for kind, texts in
             (("file", args.file), ("signoff", args.signoff), ("power", args.power)) for text in texts]
    faults = []

    missing = [str(source) for (_, source, _), _ in items if not source.is_file()]
    destinations = [destination for (destination, _, _), _ in items]
    duplicates = sorted({name for name in destinations if destinations.count(name) > 1})
    if missing:
        faults.append("missing inputs: " + ", ".join(missing))
    if duplicates:
        faults.append("named twice: " + ", ".join(duplicates))
    if faults:
        for fault in faults:
            print(f"handoff: {fault} FAIL")
        print("handoff FAIL")
        return 1

    try:
        commit = git("rev-parse", "HEAD")
        state = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, RuntimeError) as error:
        print(f"handoff: cannot read the commit ({error}) FAIL")
        return 1

    # A report's inputs include the sources it judged, so a source that
    # changed since the run shows here as well as a rebuilt layout.
    digests = {}
    tools = tool_rows(args.pending)
    notes = []
    for (_, source, _), kind in items:
        if kind in ("signoff", "power"):
            try:
                check_report(source, kind == "signoff", faults, digests, tools, notes)
            except (OSError, ValueError) as error:
                faults.append(f"{source}: cannot read ({error})")

    # A set that fails is not written, so that no folder is left that
    # could pass for a hand-off.
    if args.out.exists():
        shutil.rmtree(args.out)
    if faults:
        for fault in faults:
            print(f"handoff: {fault} FAIL")
        print(f"handoff: nothing written to {args.out}, {len(faults)} faults FAIL")
        return 1

    rows = []
    for (destination, source, run), _ in items:
        target = args.out / destination
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((sha256(target), target.stat().st_size, destination, run, str(source)))

    commit_text = commit + (" with local changes" if state else "")
    lines = [f"commit {commit_text}", ""] + notes + ([""] if notes else []) + [
             f"{'sha256':<64}  {'bytes':>10}  {'file':<44} {'run':<16} source"]
    lines += [f"{digest}  {size:>10}  {destination:<44} {run:<16} {source}"
              for digest, size, destination, run, source in rows]
    (args.out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")

    for note in notes:
        print(f"handoff: {note}")
    print(f"handoff: {len(rows)} files in {args.out}, commit {commit_text} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
