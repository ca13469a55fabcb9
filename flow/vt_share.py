"""Share of SLVT cells."""

import argparse
import os
import sys

import odb

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT", "_ASAP7_75t_SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"vt share: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--max-percent", type=float, required=True)
arguments = parser.parse_args()

# Read the database
if not os.path.isfile(arguments.database):
    fail(f"no database {arguments.database}")
print(f"vt share: reading {arguments.database}", flush=True)
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.database) is None or database.getChip() is None:
    fail(f"{arguments.database} holds no design")
block = database.getChip().getBlock()

# Count logic cells by flavour, macros and physical-only cells aside
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(PHYSICAL):
        continue
    flavour = next((label for suffix, label in FLAVOURS.items() if name.endswith(suffix)), None)
    if flavour is None:
        fail(f"{inst.getName()} is a {name}, of no known threshold flavour")
    counts[flavour] = counts.get(flavour, 0) + 1

total = sum(counts.values())
if total == 0:
    fail("no logic cells")
for flavour in sorted(counts):
    print(f"vt share: {flavour:5s} {counts[flavour]:7d} cells, {100.0 * counts[flavour] / total:5.1f}%")
share = 100.0 * counts.get("SLVT", 0) / total
print(f"vt share: SLVT {share:.1f}% of {total} cells, limit {arguments.max_percent:g}%")
if share > arguments.max_percent:
    fail(f"SLVT share {share:.1f}% is above {arguments.max_percent:g}%")
print("vt share: pass")
