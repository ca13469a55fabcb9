#!/usr/bin/env python3
"""ASAP7 run-time kit."""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys

WITHDRAWN = "fakeregfile_128x64"
MACRO_LIBERTY = ("lib/NLDM/fakeregfile_64x64.lib", "lib/NLDM/fakeram_256x64.lib")


def log(message):
    print(f"[kit] {message}", flush=True)


def source_files(source):
    for folder, subfolders, files in os.walk(source):
        subfolders.sort()
        for name in sorted(files):
            path = os.path.join(folder, name)
            yield os.path.relpath(path, source)


def strip_groups(text, group):
    # Drop every "group() { ... }" block, braces counted, so nested tables go too.
    pattern = re.compile(r"^[ \t]*" + group + r"\s*\([^)]*\)\s*\{", re.M)
    pieces = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = index + 1
        if end < len(text) and text[end] == "\n":
            end += 1
        pieces.append(text[position:match.start()])
        position = end
        removed += 1
    pieces.append(text[position:])
    return "".join(pieces), removed


def macro_liberty(text, name):
    # Remove the placeholder power: the specified macro figures are applied on their own.
    text, removed = strip_groups(text, "internal_power")
    if removed == 0:
        sys.exit(f"[kit] error: {name} has no internal_power group to remove")
    text, count = re.subn(r"^(\s*)cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;",
                          r"\1cell_leakage_power : 0;", text, flags=re.M)
    if count != 1:
        sys.exit(f"[kit] error: {name} has {count} cell_leakage_power lines, expected 1")
    if "internal_power" in text:
        sys.exit(f"[kit] error: {name} still holds internal_power")
    log(f"{name}: {removed} internal_power groups removed, leakage set to 0")
    return text.encode()


def names_withdrawn(relative, data):
    if WITHDRAWN in relative:
        return True
    if relative.endswith(".gz"):
        data = gzip.decompress(data)
    return WITHDRAWN.encode() in data


def build(source, target, script):
    digest = hashlib.sha256()
    digest.update(open(script, "rb").read())
    plan = []
    for relative in source_files(source):
        data = open(os.path.join(source, relative), "rb").read()
        digest.update(relative.encode() + b"\0" + hashlib.sha256(data).digest())
        plan.append((relative, data))
    fingerprint = digest.hexdigest()

    manifest_path = target.rstrip("/") + ".json"
    if os.path.exists(manifest_path):
        manifest = json.load(open(manifest_path))
        if manifest.get("fingerprint") == fingerprint and all(
                os.path.exists(os.path.join(target, name)) for name in manifest["files"]):
            log(f"{target} is up to date")
            return

    log(f"building {target} from {source}")
    written = []
    skipped = []
    changed = 0
    for relative, data in plan:
        if WITHDRAWN in relative:
            skipped.append(relative)
            continue
        if relative in MACRO_LIBERTY:
            data = macro_liberty(data.decode(), relative)
        if names_withdrawn(relative, data):
            sys.exit(f"[kit] error: {relative} names {WITHDRAWN}")
        path = os.path.join(target, relative)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        # Rewrite only what differs, so that the flow's own make rules rerun no more than they must
        if not os.path.exists(path) or open(path, "rb").read() != data:
            with open(path, "wb") as handle:
                handle.write(data)
            changed += 1
        written.append(relative)

    if len(skipped) != 3:
        sys.exit(f"[kit] error: expected the withdrawn LEF, Liberty and Verilog, found {skipped}")

    # Delete what the source no longer has, and every view of the withdrawn shape
    for relative in list(source_files(target)):
        if relative not in written:
            os.remove(os.path.join(target, relative))
            log(f"removed {relative}")

    with open(manifest_path, "w") as handle:
        json.dump({"fingerprint": fingerprint, "source": source,
                   "left_out": len(skipped), "files": written}, handle, indent=1)
    log(f"{len(written)} files, {changed} rewritten; withdrawn views left out: {' '.join(skipped)}")


def main():
    parser = argparse.ArgumentParser(
        formatter_class=argparse.RawDescriptionHelpFormatter,
        description=f"""\
Copy the installed ASAP7 platform to a run-time kit that the flow, sign-off
and your own top level read in its place. The copy differs from the
platform in two ways:

  removed  every view of {WITHDRAWN} (its LEF, Liberty and Verilog
           model), because the memory release withdraws that shape and
           nothing may reference it; the copy fails if any other file
           names it
  changed  {MACRO_LIBERTY[0]} and
           {MACRO_LIBERTY[1]}: every internal_power group is
           removed and cell_leakage_power is set to 0, because that power
           is a placeholder of about 1.3 pJ a clock edge; power and IR
           analysis then apply the specified macro figures (1.0 mW for
           each 64x64, 0.6 mW for the 256x64) on their own

Every other file is copied unchanged. TARGET.json records the files and a
fingerprint of the platform and this script, and the copy is skipped while
they match.""")
    parser.add_argument("--source", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
        help="installed platform (default: %(default)s)")
    parser.add_argument("--target", required=True,
                        help="folder of the run-time kit, for example build/kit/asap7")
    arguments = parser.parse_args()
    if not os.path.isfile(os.path.join(arguments.source, "config.mk")):
        sys.exit(f"[kit] error: no platform at {arguments.source}")
    build(os.path.abspath(arguments.source), os.path.abspath(arguments.target),
          os.path.abspath(__file__))


if __name__ == "__main__":
    main()
