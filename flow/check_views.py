#!/usr/bin/env python3
"""Hand-off views check."""

import argparse
import gzip
import os
import sys

from setup_kit import WITHDRAWN


def expected_views(name, corners, modes):
    files = [f"{name}.gds", f"{name}.v", f"{name}.lef"]
    for corner in corners:
        files += [f"{name}_{corner}.lib", f"{name}_{corner}.spef"]
    for mode in modes:
        files.append(f"{name}_{mode}.sdc")
    return files


def main():
    parser = argparse.ArgumentParser(
        description="Check the hand-off views in one folder: every expected view is present and "
                    f"not empty, no file there names the withdrawn {WITHDRAWN}, and every Liberty "
                    "view is marked as an estimate.")
    parser.add_argument("--views", required=True, help="folder that make views writes")
    parser.add_argument("--name", required=True, help="block name, the stem of every view")
    parser.add_argument("--corners", nargs="+", required=True, help="corners with a Liberty and SPEF view")
    parser.add_argument("--modes", nargs="+", required=True, help="modes with an SDC view")
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL  {message}", flush=True)

    if not os.path.isdir(arguments.views):
        fail(f"no folder {arguments.views}")
        sys.exit(f"views: {len(failures)} failed")

    # Require every view, and none of them empty
    for view in expected_views(arguments.name, arguments.corners, arguments.modes):
        path = os.path.join(arguments.views, view)
        if not os.path.isfile(path):
            fail(f"{view} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{view} is empty")
        else:
            print(f"views: {view} present, {os.path.getsize(path)} bytes", flush=True)

    # Search every file of the folder for the withdrawn shape
    checked = 0
    for folder, subfolders, files in os.walk(arguments.views):
        subfolders.sort()
        for file_name in sorted(files):
            path = os.path.join(folder, file_name)
            relative = os.path.relpath(path, arguments.views)
            checked += 1
            if WITHDRAWN in relative:
                fail(f"{relative}: its name holds {WITHDRAWN}")
                continue
            with open(path, "rb") as handle:
                data = handle.read()
            if file_name.endswith(".gz"):
                data = gzip.decompress(data)
            if WITHDRAWN.encode() in data:
                fail(f"{relative} names {WITHDRAWN}")
    print(f"views: {checked} files searched for {WITHDRAWN}", flush=True)

    # Require the estimate note in every Liberty view
    for corner in arguments.corners:
        path = os.path.join(arguments.views, f"{arguments.name}_{corner}.lib")
        if os.path.isfile(path) and b"comment : \"Estimate:" not in open(path, "rb").read():
            fail(f"{os.path.basename(path)} is not marked as an estimate")

    if failures:
        sys.exit(f"views: {len(failures)} failed")
    print(f"views: every view present, none names {WITHDRAWN}")


if __name__ == "__main__":
    main()
