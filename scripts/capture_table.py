#!/usr/bin/env python3
"""Write the per-lane capture table from the routed database.

Run with: RUN=name python3 scripts/capture_table.py [ODB [SPEF [TABLE]]]

Each corner is measured in its own OpenROAD session by scripts/clock_report.tcl.
The table is written even when a lane misses its limits, and the script then
fails; it fails too when a corner gives no figures.
"""
import os
import re
import subprocess
import sys

odb = sys.argv[1] if len(sys.argv) > 1 else "build/backend/final.odb"
spef = sys.argv[2] if len(sys.argv) > 2 else "build/backend/final.spef"
table = sys.argv[3] if len(sys.argv) > 3 else "runs/capture_table.rst"

run_name = os.environ.get("RUN", "")
if not run_name:
    print("capture_table: RUN names the run whose database this is")
    sys.exit(1)
commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                        capture_output=True, text=True, check=True).stdout.strip()

rows = []
failed = False
for corner in ("ss", "ff"):
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/clock_report.tcl"],
                         env=dict(os.environ, CORNER=corner, ODB=odb, SPEF=spef),
                         capture_output=True, text=True, timeout=3600)
    found = re.findall(r"clock_report: \w+ lane(\d) insertion (\S+) ps skew (\S+) ps over \d+ capture flops, "
                       r"input setup (\S+) ps hold (\S+) ps, (.*)", run.stdout)
    if len(found) != 2:
        print(run.stdout[-3000:] + run.stderr[-3000:])
        print(f"capture_table: no lane figures at {corner}")
        sys.exit(1)
    for lane, insertion, skew, setup, hold, verdict in found:
        rows.append((lane, corner.upper(), insertion, skew, setup, hold))
        failed |= verdict != "within limits" or float(setup) < 0 or float(hold) < 0
rows.sort(key=lambda row: (row[0], row[1] != "SS"))

lines = [
    "Read capture",
    "============",
    "",
    "Each lane's data is captured on its own forwarded clock in a fenced strip",
    "of 257 flops. The figures below are measured on the routed database with",
    "extracted parasitics, one corner at a time. Insertion delay is the latest",
    "arrival of the lane clock at a capture flop, from the clock pin of the",
    "block, with the late derate. Skew is the spread of those arrivals. The",
    "slacks are those of the paths from the lane's data and valid inputs.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - lane",
    "     - corner",
    "     - insertion (ps)",
    "     - skew (ps)",
    "     - worst setup slack (ps)",
    "     - worst hold slack (ps)",
]
for row in rows:
    lines.append(f"   * - {row[0]}")
    lines += [f"     - {value}" for value in row[1:]]
lines += [
    "",
    "The specification allows 350 ps of insertion and 80 ps of skew.",
    f"Run {run_name}, checkout {commit}: database ``{odb}``, parasitics ``{spef}``.",
    "This file is written by scripts/capture_table.py.",
    "",
]
with open(table, "w") as out:
    out.write("\n".join(lines))
print("\n".join(lines))

if failed:
    print("capture_table: a lane misses its limits or a slack is negative")
    sys.exit(1)
