"""Utilization with macros."""

import argparse
import os
import sys

import odb

FILL = ("FILLER", "DECAP")


def fail(message):
    print(f"utilization: FAIL: {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--max-percent", type=float, required=True)
arguments = parser.parse_args()

# Read the database
if not os.path.isfile(arguments.database):
    fail(f"no database {arguments.database}")
print(f"utilization: reading {arguments.database}", flush=True)
database = odb.dbDatabase.create()
if odb.read_db(database, arguments.database) is None or database.getChip() is None:
    fail(f"{arguments.database} holds no design")
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# Measure the core
core = block.getCoreArea()
core_area = core.dx() * core.dy() / micron ** 2
if core_area <= 0:
    fail("the core has no area")

# Sum cells, taps and macros; fill and decap cells are left out
areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / micron ** 2
    if master.isBlock():
        areas["macros"] += area
    elif master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        areas["taps"] += area
    elif master.getName().startswith(FILL):
        areas["fill"] += area
    else:
        areas["cells"] += area
if areas["cells"] == 0 or areas["macros"] == 0:
    fail("no cells or no macros")

used = areas["cells"] + areas["taps"] + areas["macros"]
percent = 100.0 * used / core_area
print(f"utilization: core {core.dx() / micron:.3f} x {core.dy() / micron:.3f} um, {core_area:.1f} um2")
for name in ("cells", "taps", "macros", "fill"):
    print(f"utilization: {name:6s} {areas[name]:10.1f} um2")
print(f"utilization: {percent:.1f}% with macros (cells, taps and macros over the core), "
      f"{100.0 * areas['cells'] / (core_area - areas['macros']):.1f}% of the free area, "
      f"limit {arguments.max_percent:g}%")
if percent > arguments.max_percent:
    fail(f"utilization {percent:.1f}% is above {arguments.max_percent:g}%")
print("utilization: pass")
