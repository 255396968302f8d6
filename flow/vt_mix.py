"""Threshold-voltage mix of the standard cells in a database, held to the specification's SLVT share."""

import re
import sys

import odb

SLVT_LIMIT_PCT = 35.0

# Taps, fillers and decaps carry no logic, so they are left out of the count.
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

counts = {}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL.match(master.getName()):
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    if not match:
        unknown.append(master.getName())
        continue
    counts[match.group(1)] = counts.get(match.group(1), 0) + 1

cells = sum(counts.values())
for vt in ("L", "R", "SL"):
    count = counts.get(vt, 0)
    share = 100.0 * count / cells if cells else 0.0
    print(f"{vt + 'VT':5s} {count:7d} cells {share:5.1f}%")

failures = []
if unknown:
    failures.append(f"{len(unknown)} cells of no known threshold voltage, such as {sorted(set(unknown))[:3]}")
if not cells:
    failures.append("no standard cells")
slvt = 100.0 * counts.get("SL", 0) / cells if cells else 100.0
if slvt > SLVT_LIMIT_PCT:
    failures.append(f"SLVT share {slvt:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")

for failure in failures:
    print(f"FAIL {failure}")
print("VT MIX PASS" if not failures else "VT MIX FAIL")
sys.exit(1 if failures else 0)
