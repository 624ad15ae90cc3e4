#!/usr/bin/env python3
# ============================================================================
# bump_map.py  Committed copy of the top's bump map
# ============================================================================

import argparse
import os
import re
import sys

HEADER = (
    "# Generated file, do not edit. Copied from build/kve/bumps.txt, which\n"
    "# flow/kve/bumps.tcl writes in the top's floorplan stage, by 'make bump-map'\n"
    "# (doc.mk); 'make check-bump-map' fails when this copy is stale.\n"
)

NAME = re.compile(r"B_(\d+)_(\d+)$")
NETS = ("VDD", "VSS")
LISTED = 20


class BumpMapError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path):
        raise BumpMapError(f"missing file {path} ({what})")
    with open(path) as stream:
        return stream.read()


def parse_bumps(text, path):
    bumps = {}
    for number, line in enumerate(text.splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            name, net = fields[0], fields[1]
            x, y, pad = (float(value) for value in fields[2:])
            if not NAME.match(name) or net not in NETS:
                raise ValueError
        except (IndexError, ValueError):
            raise BumpMapError(f"{path}:{number}: unparsed bump line: {line.strip()}")
        if name in bumps:
            raise BumpMapError(f"{path}:{number}: bump {name} listed twice")
        bumps[name] = (net, x, y, pad)
    if not bumps:
        raise BumpMapError(f"{path}: no bump listed")
    return bumps


def read_bumps(path):
    return parse_bumps(read_text(path, "bump map"), path)


def summary(bumps):
    counts = ", ".join(f"{net} {sum(1 for bump in bumps.values() if bump[0] == net)}" for net in NETS)
    return f"{len(bumps)} bumps ({counts})"


# ============================================================================
# Write and check
# ============================================================================

def write(source, out):
    text = read_text(source, "bump map of the floorplan stage")
    bumps = parse_bumps(text, source)
    os.makedirs(os.path.dirname(out) or ".", exist_ok=True)
    with open(out, "w") as stream:
        stream.write(HEADER + text)
    print(f"bump map: {out} written from {source}, {summary(bumps)}")


def check(source, committed):
    text = read_text(source, "bump map of the floorplan stage")
    bumps = parse_bumps(text, source)
    copy = read_text(committed, "committed bump map")
    copied = parse_bumps(copy, committed)

    faults = []
    if not copy.startswith(HEADER):
        faults.append("its header is not the generator's")
    for name in sorted(set(bumps) | set(copied)):
        if name not in copied:
            faults.append(f"{name} is missing")
        elif name not in bumps:
            faults.append(f"{name} is not in the floorplan's map")
        elif copied[name] != bumps[name]:
            net, x, y, pad = copied[name]
            faults.append(f"{name} reads {net} ({x:.3f}, {y:.3f}) pad {pad}, the floorplan's map "
                          f"{bumps[name][0]} ({bumps[name][1]:.3f}, {bumps[name][2]:.3f}) pad {bumps[name][3]}")
    if not faults and copy != HEADER + text:
        faults.append("its text differs from the floorplan's map in layout or comments")

    if faults:
        for fault in faults[:LISTED]:
            print(f"bump map: {committed}: {fault}", file=sys.stderr)
        if len(faults) > LISTED:
            print(f"bump map: {committed}: {len(faults) - LISTED} more differences", file=sys.stderr)
        raise BumpMapError(f"{committed} is stale against {source}; run 'make bump-map' and commit it")
    print(f"bump map: {committed} matches {source}, {summary(bumps)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--source", required=True)
    parser.add_argument("--out")
    parser.add_argument("--committed")
    arguments = parser.parse_args()

    try:
        if arguments.action == "write":
            if not arguments.out:
                raise BumpMapError("write needs --out")
            write(arguments.source, arguments.out)
        else:
            if not arguments.committed:
                raise BumpMapError("check needs --committed")
            check(arguments.source, arguments.committed)
    except BumpMapError as error:
        lead = "BUMP MAP CHECK FAILED" if arguments.action == "check" else "bump map"
        print(f"{lead}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
