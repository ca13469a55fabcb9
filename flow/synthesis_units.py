#!/usr/bin/env python3
"""Cells by unit from synthesis reports"""

import argparse
import re
import sys

SECTION = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s*(\d+)\s+\S+\s+cells$")
CELL_TYPE = re.compile(r"^\s*(\d+)\s+[\d.Ee+-]+\s+(\w+_ASAP7_75t_\w+|fake\w+)$")
AREA = re.compile(r"Chip area for (?:top )?module '\\?(.+)': ([\d.]+)$")


def unit_name(module):
    # $paramod\fbc_lane\LANE=s32'...0010 -> fbc_lane 2
    match = re.match(r"^\$paramod\\(\w+)\\(\w+)=s32'([01]+)$", module)
    if match:
        name, parameter, value = match.groups()
        return f"{name} {int(value, 2)}" if parameter == "LANE" else name
    return module.lstrip("\\")


def read(path):
    modules = {}
    current = None
    hierarchy = False
    for line in open(path):
        line = line.rstrip("\n")
        section = SECTION.match(line)
        if section:
            hierarchy = section.group(1) == "design hierarchy"
            current = None if hierarchy else unit_name(section.group(1))
            if current:
                modules[current] = {"cells": None, "area": None, "flops": 0, "buffers": 0, "macros": 0}
            continue
        if current is None:
            if hierarchy:
                area = AREA.match(line.strip())
                if area:
                    modules.setdefault("design", {})["area"] = float(area.group(2))
                cells = CELLS.match(line)
                if cells and "design" not in modules:
                    modules["design"] = {"cells": int(cells.group(1))}
                elif cells:
                    modules["design"].setdefault("cells", int(cells.group(1)))
            continue
        entry = modules[current]
        cells = CELLS.match(line)
        if cells and entry["cells"] is None:
            entry["cells"] = int(cells.group(1))
            continue
        cell = CELL_TYPE.match(line)
        if cell:
            count, name = int(cell.group(1)), cell.group(2)
            if name.startswith(("DFF", "SDF", "DHL", "DLL")):
                entry["flops"] += count
            elif name.startswith("BUF"):
                entry["buffers"] += count
            elif name.startswith("fake"):
                entry["macros"] += count
            continue
        area = AREA.match(line.strip())
        if area:
            entry["area"] = float(area.group(2))
    for name, entry in modules.items():
        if entry.get("cells") is None or entry.get("area") is None:
            sys.exit(f"{path}: module {name} has no cell count or no area")
    return modules


def main():
    parser = argparse.ArgumentParser(description="Print cells, flops, buffers and area by unit, one column group a report")
    parser.add_argument("reports", nargs="+", help="LABEL=synth_stat.txt")
    arguments = parser.parse_args()
    tables = []
    for item in arguments.reports:
        label, _, path = item.partition("=")
        if not path:
            sys.exit(f"give LABEL=PATH, not {item}")
        tables.append((label, read(path)))
    names = sorted({name for _, modules in tables for name in modules if name != "design"},
                   key=lambda name: (not name.startswith("fbc_lane"), name))
    print("unit," + ",".join(f"{label} cells,{label} flops,{label} buffers,{label} area_um2"
                              for label, _ in tables))
    for name in names + ["design"]:
        row = [name]
        for _, modules in tables:
            entry = modules.get(name)
            if entry is None:
                row += ["", "", "", ""]
            elif name == "design":
                flops = sum(m["flops"] for key, m in modules.items() if key != "design")
                buffers = sum(m["buffers"] for key, m in modules.items() if key != "design")
                row += [str(entry["cells"]), str(flops), str(buffers), f"{entry['area']:.1f}"]
            else:
                row += [str(entry["cells"]), str(entry["flops"]), str(entry["buffers"]), f"{entry['area']:.1f}"]
        print(",".join(row))


if __name__ == "__main__":
    main()
