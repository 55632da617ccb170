"""SLVT share of cells, starting utilisation, outline and placed size of valley_tm.

Run with: openroad -python scripts/vt_share.py FINAL_ODB START_ODB PLACED_ODB

START_ODB is the database that placement starts from (scan flops swapped,
taps and SRAMs placed). Physical cells (taps, fillers, decaps) are no cells
here.
"""
import os
import sys

import odb

SLVT_LIMIT_PCT = 35.0
UTILISATION_PCT = 53.0
UTILISATION_TOLERANCE_PCT = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.15
PLANNED_INSTANCES = 132000
SIZE_TOLERANCE = 0.25

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def load(path):
    if not os.path.isfile(path):
        print(f"vt_share: no database {path}")
        print("vt_share: 1 failed")
        sys.exit(1)
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    return db.getChip().getBlock()


def physical(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


if len(sys.argv) != 4:
    print("vt_share: usage FINAL_ODB START_ODB PLACED_ODB")
    sys.exit(1)
final, start, placed = (load(path) for path in sys.argv[1:4])

# threshold voltage of every cell in the final block
cells = [inst for inst in final.getInsts() if not inst.getMaster().isBlock() and not physical(inst.getMaster())]
flavours = {}
for inst in cells:
    flavour = inst.getMaster().getName().rsplit("_", 1)[-1]
    flavours[flavour] = flavours.get(flavour, 0) + 1
slvt = 100.0 * flavours.get("SL", 0) / len(cells)
print("vt_share: " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(flavours.items()))
      + f" of {len(cells)} cells, SLVT {slvt:.1f}%")
check(slvt <= SLVT_LIMIT_PCT, f"SLVT is {slvt:.1f}% of cells, above {SLVT_LIMIT_PCT}%")

# starting utilisation: cells, taps and SRAMs over the core
core = start.getCoreArea()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in start.getInsts())
utilisation = 100.0 * area / (core.dx() * core.dy())
print(f"vt_share: starting utilisation {utilisation:.1f}%")
check(abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT,
      f"starting utilisation {utilisation:.1f}% is not within {UTILISATION_TOLERANCE_PCT} points of {UTILISATION_PCT}%")

# outline of the final block: about 1.5:1, long side on the south (PHY) edge
die = final.getDieArea()
dbu = final.getDbUnitsPerMicron()
width, height = die.dx() / dbu, die.dy() / dbu
print(f"vt_share: outline {width:.2f} x {height:.2f} um, {width / height:.2f}:1")
check(abs(width / height - ASPECT) <= ASPECT_TOLERANCE, f"outline {width / height:.2f}:1 is not about {ASPECT}:1")
check(width > height, "the long side is not on the south edge")

# placed size against the planned 132,000 instances
count = sum(1 for inst in placed.getInsts() if not physical(inst.getMaster()))
print(f"vt_share: {count} placed instances, {count / PLANNED_INSTANCES:.2f} times the planned {PLANNED_INSTANCES}")
check(abs(count / PLANNED_INSTANCES - 1.0) <= SIZE_TOLERANCE,
      f"{count} placed instances are not within {SIZE_TOLERANCE:.0%} of the planned {PLANNED_INSTANCES}")

for failure in failures:
    print("FAIL " + failure)
print(f"vt_share: {len(failures)} failed")
sys.exit(1 if failures else 0)
