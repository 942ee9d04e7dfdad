#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : list every hand-off file with its commit and run
# ============================================================================
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def made_at(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path))
    return stamp.strftime("%Y-%m-%d %H:%M")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--sources", required=True)
parser.add_argument("--run", default="")
parser.add_argument("--signoff", action="append", default=[])
args = parser.parse_args()

faults = []

# ----------------------------------------------------------------------------
# Copies and the steps that made them
# ----------------------------------------------------------------------------
entries = []
with open(args.sources) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            faults.append(f"{args.sources} line {number}: three fields expected")
            continue
        entries.append(fields)

listed = {name for name, _, _ in entries}
present = set()
for root, _, files in os.walk(args.folder):
    for file in files:
        present.add(os.path.relpath(os.path.join(root, file), args.folder))
present -= {"MANIFEST", "SHA256SUMS"}
for name in sorted(present - listed):
    faults.append(f"{name} is in the hand-off but no step is recorded for it")
for name in sorted(listed - present):
    faults.append(f"{name} is recorded but missing from the hand-off")

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# The layout, its GDS, views and constraints must be those that the run read.
# A later change elsewhere (the testbench, say) is only noted.
runs = []
for report_path in args.signoff:
    if not os.path.isfile(report_path):
        faults.append(f"no sign-off report {report_path}")
        continue
    with open(report_path) as handle:
        report = json.load(handle)
    changed = []
    for path, digest in sorted(report.get("inputs", {}).items()):
        now = sha256(path) if os.path.isfile(path) else "missing"
        if now == digest:
            continue
        if path.startswith("build/") or path.startswith("constraints/"):
            faults.append(f"{path} differs from what the sign-off run {report_path} read")
        else:
            changed.append(path)
    runs.append((report["name"], os.path.dirname(report_path), report["verdict"], made_at(report_path), changed))

if faults:
    for text in faults:
        print(f"FAIL: {text}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
tree = commit()
run_name = args.run or "unnamed"
lines = [
    "Ischia-TL15 hand-off",
    "",
    f"commit    {tree}",
    f"run       {run_name}",
    f"written   {datetime.datetime.now().strftime('%Y-%m-%d %H:%M')}",
    "",
    "Sign-off runs",
]
for name, folder, verdict, when, changed in runs:
    lines.append(f"  {name:<13} {folder:<34} {verdict:<5} {when}")
    if changed:
        lines.append(f"  {'':<13} changed since: {' '.join(changed)}")
lines += ["", "Files (commit of the tree that packed them, run, step that made them, its record, source and time)"]
width = max(len(name) for name, _, _ in entries)
for name, source, step in sorted(entries):
    lines.append(f"  {name:<{width}}  {tree}  {run_name}  {step}  [{source}, {made_at(source)}]")

with open(os.path.join(args.folder, "MANIFEST"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
