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
# Report the cell density of each lane's channel between its two banks,
# over the channel less the macros' halos
banks = {}
for inst in block.getInsts():
    if inst.getMaster().isBlock() and "u_bank" in inst.getName():
        lane = inst.getName().split("u_bank")[0]
        banks.setdefault(lane, []).append(inst)
if "FBC_HALO" not in os.environ:
    fail("FBC_HALO is not set")
halo = float(os.environ["FBC_HALO"])
for lane, pair in sorted(banks.items()):
    if len(pair) != 2:
        fail(f"{lane} has {len(pair)} banks")
    west, east = sorted((inst.getBBox() for inst in pair), key=lambda box: box.xMin())
    x_low, x_high = west.xMax(), east.xMin()
    y_low, y_high = max(west.yMin(), east.yMin()), min(west.yMax(), east.yMax())
    if x_high <= x_low or y_high <= y_low:
        fail(f"{lane} banks do not face each other across a channel")
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(FILL):
            continue
        box = inst.getBBox()
        x_center = (box.xMin() + box.xMax()) / 2
        y_center = (box.yMin() + box.yMax()) / 2
        if x_low <= x_center < x_high and y_low <= y_center < y_high:
            cell_area += master.getWidth() * master.getHeight() / micron ** 2
    width = (x_high - x_low) / micron
    height = (y_high - y_low) / micron
    free = (width - 2 * halo) * height
    print(f"utilization: channel {lane.replace(chr(92), '').rstrip('./')} {width:.1f} x {height:.1f} um, "
          f"{cell_area:.1f} um2 of cells, {100.0 * cell_area / free:.1f}% of the area outside the halos")
if percent > arguments.max_percent:
    fail(f"utilization {percent:.1f}% is above {arguments.max_percent:g}%")
print("utilization: pass")
