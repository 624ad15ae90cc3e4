#!/usr/bin/env python3
# ============================================================================
# worst_paths.py  Worst paths of a level against its sign-off slacks
# ============================================================================

import argparse
import json
import os
import re
import sys

SLACK_TEXT = re.compile(r"^(?P<value>[-+0-9.eE]+) ns\b")
PATH_KINDS = ("setup", "output_setup", "recovery", "hold", "output_hold", "removal")
REQUIRED_KINDS = ("setup", "hold")
DELAYS = {"max": "setup", "min": "hold"}
TOLERANCE_NS = 0.001


class CheckError(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def read_slacks(path, level):
    """Slack items of a sign-off run, by name, in ns."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist (the sign-off run of {level} has not finished)")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    if report.get("name") != level:
        raise CheckError(f"{path} is the run of {report.get('name')!r}, not of {level}")
    check = report.get("checks", {}).get("slack")
    if check is None:
        raise CheckError(f"{path} holds no slack check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    slacks = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if name.split("/")[0] not in PATH_KINDS:
            continue
        match = SLACK_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{level}: unparsed slack text {item.get('text')!r} of {name}")
        slacks[name] = float(match.group("value"))
    return slacks


def read_table(path, level, mode, corner):
    """One session's table: its paths and the worst slack of each kind."""
    if not os.path.isfile(path):
        raise CheckError(f"missing table {path}")
    table = {"paths": {"max": [], "min": []}, "worst": {}, "endpoints": {}}
    done = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if done:
                raise CheckError(f"{where}: text after the end of the table")
            if fields[0] == "level":
                if fields[1:] != [level, mode, corner]:
                    raise CheckError(f"{where}: table of {' '.join(fields[1:])}, not of {level} {mode} {corner}")
                table["level"] = fields[1:]
            elif fields[0] in ("inputs", "parasitics"):
                table[fields[0]] = fields[1:]
            elif fields[0] == "endpoints" and len(fields) == 3:
                table["endpoints"][fields[1]] = int(fields[2])
            elif fields[0] == "path" and len(fields) == 9:
                delay, rank, kind = fields[1], int(fields[2]), fields[3]
                slack, required, arrival = (float(value) for value in fields[4:7])
                table["paths"][delay].append((rank, kind, slack, required, arrival, fields[7], fields[8]))
            elif fields[0] == "worst" and len(fields) == 6:
                table["worst"][fields[2]] = (float(fields[3]), fields[4], fields[5])
            elif fields == ["done"]:
                done = True
            else:
                raise CheckError(f"{where}: unparsed line {line.strip()!r}")
    if not done:
        raise CheckError(f"{path} ends before its last line; the session stopped early")
    for section in ("level", "inputs", "parasitics"):
        if section not in table:
            raise CheckError(f"{path} has no {section} line")
    for delay in DELAYS:
        if delay not in table["endpoints"]:
            raise CheckError(f"{path} has no {delay} section")
    return table


# ============================================================================
# Comparison
# ============================================================================

def compare(table, slacks, mode, corner, count, path):
    """Faults of one mode and corner, and one line for each compared kind."""
    faults = []
    lines = []
    for delay, side in DELAYS.items():
        paths = table["paths"][delay]
        if len(paths) < count:
            faults.append(f"{path}: {len(paths)} {side} paths of {table['endpoints'][delay]} endpoints, "
                          f"fewer than the {count} expected")
        if [entry[0] for entry in paths] != list(range(1, len(paths) + 1)):
            faults.append(f"{path}: the {side} paths are not ranked 1 to {len(paths)}")
    for kind in PATH_KINDS:
        name = f"{kind}/{mode}/{corner}"
        own = table["worst"].get(kind)
        theirs = slacks.get(name)
        if own is None and theirs is None:
            if kind in REQUIRED_KINDS:
                faults.append(f"{name}: no path of this kind, and the sign-off has no such item")
            continue
        if theirs is None:
            faults.append(f"{name}: the sign-off has no such item, own worst slack {own[0]:.6f} ns")
            continue
        if own is None:
            faults.append(f"{name}: no path of this kind, the sign-off's item gives {theirs:.6f} ns")
            continue
        difference = own[0] - theirs
        verdict = "equal" if abs(difference) <= TOLERANCE_NS else "DIFFERENT"
        lines.append(f"{name:<24} {own[0]:>10.6f} {theirs:>10.6f} {difference * 1000:>8.3f}  {verdict}")
        if verdict != "equal":
            faults.append(f"{name}: own worst slack {own[0]:.6f} ns, the sign-off's {theirs:.6f} ns, "
                          f"{abs(difference) * 1000:.3f} ps apart")
    for kind in sorted(set(table["worst"]) - set(PATH_KINDS)):
        name = f"{kind}/{mode}/{corner}"
        lines.append(f"{name:<24} {table['worst'][kind][0]:>10.6f} {'-':>10} {'-':>8}  no sign-off item")
    return faults, lines


def path_lines(table, delay, side):
    """A title, then one line for each path: rank, kind, slack, required, arrival, endpoint and start."""
    rows = [(str(rank), kind, f"{slack:.4f}", f"{required:.4f}", f"{arrival:.4f}", endpoint, start)
            for rank, kind, slack, required, arrival, endpoint, start in table["paths"][delay]]
    header = ("#", "check", "slack", "required", "arrival", "endpoint", "start point")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    right = (True, False, True, True, True, False, False)

    def layout(row):
        cells = [cell.rjust(width) if align else cell.ljust(width) for cell, width, align in zip(row, widths, right)]
        return "  ".join(cells).rstrip()

    return [f"{len(rows)} worst {side} endpoints (ns)", layout(header)] + [layout(row) for row in rows]


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="the sign-off run folder of the level")
    parser.add_argument("--report", help="report.json of the run (default: RUN/report.json)")
    parser.add_argument("--tables", required=True, help="folder of the sessions' MODE_CORNER.tsv tables")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    faults = []
    summary = []
    blocks = []
    try:
        slacks = read_slacks(args.report or os.path.join(args.run, "report.json"), args.level)
        for mode in args.modes:
            for corner in args.corners:
                path = os.path.join(args.tables, f"{mode}_{corner}.tsv")
                table = read_table(path, args.level, mode, corner)
                found, compared = compare(table, slacks, mode, corner, args.count, path)
                faults.extend(found)
                summary.extend(compared)
                blocks.append("")
                blocks.append(f"{mode} {corner}: {table['endpoints']['max']} setup and {table['endpoints']['min']} "
                              f"hold endpoints, {table['parasitics'][0]} drivers without parasitics")
                for delay, side in DELAYS.items():
                    blocks.extend(path_lines(table, delay, side))
    except CheckError as error:
        faults.append(str(error))

    with open(args.out, "w") as stream:
        stream.write(f"Worst paths of {args.level}, run folder {args.run}\n\n")
        stream.write("Worst slack of each kind against the sign-off's item (ns, difference in ps)\n")
        stream.write(f"{'item':<24} {'own':>10} {'sign-off':>10} {'diff':>8}  result\n")
        stream.write("\n".join(summary + blocks) + "\n")
        if faults:
            stream.write("\n" + "\n".join(f"FAILED: {fault}" for fault in faults) + "\n")

    for fault in faults:
        print(f"WORST PATHS FAILED: {fault}")
    if faults:
        return 1
    print(f"worst paths: {args.level}: the worst slacks of {len(args.modes) * len(args.corners)} tables agree with "
          f"the sign-off within {TOLERANCE_NS * 1000:.0f} ps, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
