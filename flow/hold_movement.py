#!/usr/bin/env python3
"""Hold slack movement between stages."""

import argparse
import os
import sys

FRACTIONS = (0.001, 0.01, 0.05, 0.5, 0.95, 0.99)
CLASSES = ("scan SI", "register D", "scan SE", "SRAM input", "output port", "clock gate", "other")


def fail(message):
    print(f"hold movement: FAIL: {message}", flush=True)
    sys.exit(1)


def tcl_words(line):
    """Split one line as a Tcl list: bare words, braced words and quoted words."""
    words = []
    position = 0
    while True:
        while position < len(line) and line[position].isspace():
            position += 1
        if position == len(line):
            return words
        if line[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if position == len(line):
                    raise ValueError("unbalanced brace")
                if line[position] == "\\":
                    position += 1
                elif line[position] == "{":
                    depth += 1
                elif line[position] == "}":
                    depth -= 1
                position += 1
            words.append(line[start:position - 1])
        else:
            quoted = line[position] == '"'
            position += quoted
            word = []
            while position < len(line):
                character = line[position]
                if quoted and character == '"':
                    position += 1
                    break
                if not quoted and character.isspace():
                    break
                if character == "\\" and position + 1 < len(line):
                    position += 1
                    character = line[position]
                word.append(character)
                position += 1
            else:
                if quoted:
                    raise ValueError("unbalanced quote")
            words.append("".join(word))
        if position < len(line) and not line[position].isspace():
            raise ValueError("no space after a word")


def read_slacks(path, side):
    """Read the endpoint list that timing_report.tcl writes with FBC_DETAIL."""
    if not os.path.isfile(path):
        fail(f"no slack list {path}")
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                words = tcl_words(line.rstrip("\n"))
                if len(words) != 3 or words[0] not in ("max", "min"):
                    raise ValueError("not a side, an endpoint and a slack")
                slack = float(words[2])
            except ValueError as error:
                fail(f"{path} line {number}: {error}: {line.strip()}")
            if words[0] == side:
                if words[1] in slacks:
                    fail(f"{path} line {number}: {words[1]} listed twice")
                slacks[words[1]] = slack
    if not slacks:
        fail(f"{path} lists no {side} endpoint")
    return slacks


def read_stage(argument, side):
    """Take the worst slack of each endpoint over the comma-separated lists of one stage."""
    slacks = {}
    for path in argument.split(","):
        for name, slack in read_slacks(path, side).items():
            slacks[name] = min(slack, slacks.get(name, slack))
        print(f"hold movement: read {path}", flush=True)
    return slacks


def read_endpoints(path):
    """Read one endpoint per line, the last word of a Tcl list."""
    if not os.path.isfile(path):
        fail(f"no endpoint list {path}")
    endpoints = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                endpoints.add(tcl_words(line.rstrip("\n"))[-1])
            except ValueError as error:
                fail(f"{path} line {number}: {error}: {line.strip()}")
    return endpoints


def read_starts(path):
    """Read an endpoint and its startpoint per line, as a Tcl list."""
    if not os.path.isfile(path):
        fail(f"no startpoint list {path}")
    starts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            try:
                words = tcl_words(line.rstrip("\n"))
                if len(words) != 2:
                    raise ValueError("not an endpoint and a startpoint")
            except ValueError as error:
                fail(f"{path} line {number}: {error}: {line.strip()}")
            starts[words[0]] = words[1]
    print(f"hold movement: {len(starts)} startpoints in {path}", flush=True)
    return starts


def endpoint_class(name):
    """Class an endpoint by its pin and its wrapper (u_icg, u_macro); ports have no hierarchy."""
    if "/" not in name:
        return "output port"
    instance, pin = name.rsplit("/", 1)
    if instance.endswith("/u_icg"):
        return "clock gate"
    if instance.endswith("/u_macro"):
        return "SRAM input"
    return {"SI": "scan SI", "D": "register D", "SE": "scan SE"}.get(pin, "other")


def quantile(values, fraction):
    """Interpolate linearly between the ranks of sorted values."""
    position = fraction * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def row(label, moves):
    if not moves:
        return [label, "0"] + [""] * (len(FRACTIONS) + 2)
    moves = sorted(moves)
    cells = [label, str(len(moves))]
    cells += [f"{quantile(moves, fraction):+.1f}" for fraction in FRACTIONS]
    cells += [f"{moves[0]:+.1f}", f"{moves[-1]:+.1f}"]
    return cells


def print_table(title, rows, form):
    header = ["Endpoints", "Count"] + [f"{100 * fraction:g}%" for fraction in FRACTIONS] + ["Min", "Max"]
    print()
    if form == "rst":
        print(f".. list-table:: {title}")
        print("   :header-rows: 1")
        print()
        for cells in [header] + rows:
            print(f"   * - {cells[0]}")
            for cell in cells[1:]:
                print(f"     - {cell}".rstrip())
        return
    print(title)
    widths = [max(len(cells[column]) for cells in [header] + rows) for column in range(len(header))]
    for cells in [header] + rows:
        print("  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                        for column, (cell, width) in enumerate(zip(cells, widths))))


parser = argparse.ArgumentParser(description="Pair the endpoints of two or three slack lists and give "
                                 "the quantiles of the last list's slack less each earlier one's.")
parser.add_argument("lists", nargs="+", metavar="LIST",
                    help="slack list of one stage, or several of one stage joined by commas (worst taken)")
parser.add_argument("--labels", help="stage names, comma-separated, one per list")
parser.add_argument("--side", choices=("min", "max"), default="min")
parser.add_argument("--below", type=float, default=30.0,
                    help="also take the endpoints under this slack in ps at the earlier stage")
parser.add_argument("--buffered", help="endpoints behind buffers added after the first stage, kept apart")
parser.add_argument("--exclude", help="endpoints left out of every table")
parser.add_argument("--starts", help="startpoint of each endpoint's path at the first stage, "
                    "to split off the paths from input ports")
parser.add_argument("--format", choices=("text", "rst"), default="text")
arguments = parser.parse_args()

if not 2 <= len(arguments.lists) <= 3:
    fail(f"give two or three lists, not {len(arguments.lists)}")
labels = (arguments.labels.split(",") if arguments.labels
          else [f"list {number + 1}" for number in range(len(arguments.lists))])
if len(labels) != len(arguments.lists):
    fail(f"{len(labels)} labels for {len(arguments.lists)} lists")

# Read the lists and the endpoint sets
stages = [read_stage(argument, arguments.side) for argument in arguments.lists]
buffered = read_endpoints(arguments.buffered) if arguments.buffered else set()
if arguments.buffered:
    print(f"hold movement: {len(buffered)} endpoints behind later buffers in {arguments.buffered}",
          flush=True)
excluded = read_endpoints(arguments.exclude) if arguments.exclude else set()
if arguments.exclude:
    print(f"hold movement: {len(excluded)} endpoints left out in {arguments.exclude}", flush=True)
starts = read_starts(arguments.starts) if arguments.starts else {}
last = stages[-1]
kept = "without later buffers" if buffered else "all"

# Pair each earlier stage with the last one
for label, stage in zip(labels[:-1], stages[:-1]):
    paired = sorted(set(stage) & set(last))
    alone = len(stage) - len(paired), len(last) - len(paired)
    left_out = sum(1 for name in paired if name in excluded)
    paired = [name for name in paired if name not in excluded]
    print(f"\nhold movement: {labels[-1]} - {label}: {len(paired)} endpoints paired, {left_out} left out, "
          f"{alone[0]} only in {label}, {alone[1]} only in {labels[-1]}", flush=True)
    if not paired:
        fail(f"no endpoint of {label} is in {labels[-1]}")
    moves = {name: last[name] - stage[name] for name in paired}
    under = f"under {arguments.below:g} ps at {label}"
    unbuffered = [name for name in paired if name not in buffered]
    groups = [(kept, unbuffered)]
    if buffered:
        groups.append(("behind later buffers", [name for name in paired if name in buffered]))

    # Tabulate by group, by startpoint and by class
    rows = []
    for group, names in groups:
        rows.append(row(group, [moves[name] for name in names]))
        low = [moves[name] for name in names if stage[name] < arguments.below]
        rows.append(row(f"{group}, {under}", low))
    if starts:
        unknown = [name for name in unbuffered if name not in starts]
        if unknown:
            fail(f"{len(unknown)} endpoints have no startpoint, {unknown[0]} first")
        for source, is_port in (("from input ports", True), ("from registers", False)):
            names = [name for name in unbuffered
                     if ("/" not in starts[name]) == is_port and stage[name] < arguments.below]
            rows.append(row(f"{source}, {under}", [moves[name] for name in names]))
    for kind in CLASSES:
        names = [name for name in unbuffered if endpoint_class(name) == kind]
        if names:
            rows.append(row(kind if kept == "all" else f"{kind}, {kept}", [moves[name] for name in names]))
    side = "Hold" if arguments.side == "min" else "Setup"
    print_table(f"{side} slack, {labels[-1]} - {label} (ps)", rows, arguments.format)

    # Give the fall that covers 99% and 99.9% of the endpoints without later buffers
    print()
    described = "" if kept == "all" else f" {kept}"
    low = [name for name in unbuffered if stage[name] < arguments.below]
    for group, names in ((described, unbuffered), (f"{described}, {under}", low)):
        falls = sorted(moves[name] for name in names)
        if not falls:
            continue
        covers = [f"{max(0.0, -quantile(falls, 1 - fraction)):.1f} ps covers {100 * fraction:g}%"
                  for fraction in (0.99, 0.999)]
        print(f"hold movement: {labels[-1]} - {label}, {len(falls)} endpoints{group}: "
              f"a fall of {covers[0]}, {covers[1]}, the largest is {max(0.0, -falls[0]):.1f} ps")
