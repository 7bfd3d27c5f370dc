#!/usr/bin/env python3
# Hand-off manifest

import csv
import glob
import hashlib
import os
import subprocess
import sys
import time

build_dir, handoff_dir, output = sys.argv[1:4]
signoff_out = os.environ.get("SIGNOFF_OUT", "build/signoff/gwadar")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


# Name the run as make's HANDOFF_RUN gives it (the runs/ record's name); the
# build folder has its own column
run = os.environ.get("HANDOFF_RUN", "").strip() or "not named (make handoff HANDOFF_RUN=NAME)"

# Name the commit, marked when the files that make the views differ from it
commit = git("rev-parse", "--short=12", "HEAD")
if git("status", "--porcelain", "--", "flow", "constraints", "views", "Makefile", "tests/handoff"):
    commit += "-modified"

# Find the sign-off run's file that each hand-off SPEF copies
signoff_spefs = {}
for path in glob.glob(os.path.join(signoff_out, "parasitics", "*.spef")):
    signoff_spefs[digest(path)] = path

made_by = [
    (".gds", "copy of final.gds: the kit's cells merged, seal ring and fill (make gds)"),
    (".lef", "OpenROAD write_abstract_lef -bloat_occupied_layers on final.odb"),
    (".pg.v", "OpenROAD write_verilog -include_pwr_gnd on final.odb, filler left out"),
    (".v", "copy of final.v: OpenROAD write_verilog on final.odb, filler left out (make finish)"),
    ("_ports.sdc", "flow/handoff_ports.tcl: the port constraints of the functional mode"),
    (".sdc", "flow/handoff_sdc.tcl: the mode's signed-off constraints with propagated clocks"),
    (".lib", "OpenROAD write_timing_model, functional mode, one corner a session (flow/handoff_model.tcl)"),
]

rows = []
for name in sorted(os.listdir(handoff_dir)):
    path = os.path.join(handoff_dir, name)
    if not os.path.isfile(path) or name == os.path.basename(output) or name.endswith(".tmp"):
        continue
    sha = digest(path)
    if name.startswith("cxp_rx_phy"):
        source = f"copy of views/{name}, the PHY view that the project wrote"
    elif name.endswith(".spef"):
        if sha not in signoff_spefs:
            print(f"handoff: FAIL, {name} is no SPEF of the sign-off run in {signoff_out}")
            sys.exit(1)
        source = f"sign-off command's extraction of final.odb, {signoff_spefs[sha]}"
    else:
        source = next((text for suffix, text in made_by if name.endswith(suffix)), None)
        if source is None:
            print(f"handoff: FAIL, no description for {name}")
            sys.exit(1)
    rows.append([name, os.path.getsize(path), sha, source, run, build_dir, commit])
    print(f"handoff: {name} {os.path.getsize(path)} bytes")

with open(output + ".tmp", "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["file", "bytes", "sha256", "made_by", "run", "build_dir", "commit"])
    writer.writerows(rows)
os.replace(output + ".tmp", output)
print(f"handoff: manifest of {len(rows)} files in {output}, run {run}, commit {commit}, "
      f"{time.strftime('%Y-%m-%d %H:%M')}")
