#!/usr/bin/env python3
# ============================================================================
# check_ir_total.py  Static IR drop of both levels added per rail
# ============================================================================

import argparse
import json
import os
import re
import sys

DROP_TEXT = re.compile(r"^(?P<value>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\)")


class CheckError(Exception):
    pass


def read_json(path, missing):
    if not os.path.isfile(path):
        raise CheckError(f"{missing}: {path} does not exist")
    try:
        with open(path) as stream:
            return json.load(stream)
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")


def read_report(path, level, missing):
    """A sign-off run's report.json, which must be the run of the level."""
    report = read_json(path, missing)
    if report.get("name") != level:
        raise CheckError(f"{path} is the run of {report.get('name')!r}, not of {level}")
    return report


def read_drops(path, level):
    """Drop per supply net, in percent of the supply, from one sign-off run."""
    report = read_report(path, level, f"no IR result for {level} (run the sign-off layout checks of {level})")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CheckError(f"{path} holds no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name.split("/", 1)[1]
        if item.get("status") not in ("pass", "fail"):
            raise CheckError(f"{level}: {name} was not measured ({item.get('status')}: {item.get('text')})")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise CheckError(f"{level}: unparsed drop text {item.get('text')!r} of {name}")
        drops[net] = float(match.group("value"))
    if not drops:
        raise CheckError(f"{level}: the ir check of {path} gives no drop for any net (status {check.get('status')})")
    return drops, report.get("figures", {}).get("power_mw")


def read_own_drops(path):
    """Drop per supply net of the top from the own grid check's result."""
    result = read_json(path, "no own IR result for the top (run make check-top-ir)")
    if result.get("loads") != "distributed":
        raise CheckError(f"{path} is a {result.get('loads')!r} load run; only the distributed load gives the top's term")
    drops = {}
    for net, entry in result.get("nets", {}).items():
        value = entry.get("drop_pct")
        if not isinstance(value, (int, float)):
            raise CheckError(f"{path}: no drop_pct for {net}")
        drops[net] = float(value)
    if not drops:
        raise CheckError(f"{path} gives no drop for any net")
    return drops, result.get("power_mw", {}).get("top_own")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="report.json of the partition's sign-off run")
    top_source = parser.add_mutually_exclusive_group(required=True)
    top_source.add_argument("--top", help="report.json of the top's sign-off run")
    top_source.add_argument("--top-ir", help="result JSON of the own top grid check, for the top's term")
    parser.add_argument("--part-name", default="kve_part")
    parser.add_argument("--top-name", default="kve")
    parser.add_argument("--scale", type=float, default=1.25, help="ratio of the design current to the workload's")
    parser.add_argument("--limit", type=float, default=3.0, help="allowed total drop a rail, percent of the supply")
    args = parser.parse_args()
    try:
        part, part_power = read_drops(args.part, args.part_name)
        if args.top_ir:
            top, top_power = read_own_drops(args.top_ir)
        else:
            top, top_power = read_drops(args.top, args.top_name)
        if set(part) != set(top):
            raise CheckError(f"the rails differ: {args.part_name} has {sorted(part)}, {args.top_name} has {sorted(top)}")
    except CheckError as error:
        print(f"IR TOTAL CHECK FAILED: {error}")
        return 1

    # Static drop is linear in current, so the workload's drop scales
    # directly to the design current.
    print(f"ir total: estimate, drop of {args.part_name} plus {args.top_name} at {args.scale:g} x the workload power")
    print("ir total: the workload power rests on the SRAM macros' assumed power, so every figure below is an estimate")
    if args.top_ir:
        print(f"ir total: the top's term comes from the own grid check, {args.top_ir}")
    for level, power in ((args.part_name, part_power), (args.top_name, top_power)):
        if power is not None:
            print(f"ir total: {level} workload power {power:.4g} mW")
    print(f"{'rail':<8} {'partition %':>12} {'top %':>8} {'sum %':>8} {'scaled %':>9} {'limit %':>8}  verdict")
    failed = []
    for net in sorted(part):
        total = part[net] + top[net]
        scaled = total * args.scale
        verdict = "pass" if scaled <= args.limit else "FAIL"
        if verdict != "pass":
            failed.append(net)
        print(f"{net:<8} {part[net]:>12.3f} {top[net]:>8.3f} {total:>8.3f} {scaled:>9.3f} {args.limit:>8.2f}  {verdict}")
    if failed:
        print(f"IR TOTAL CHECK FAILED: estimated drop over {args.limit:g}% on {', '.join(failed)}")
        return 1
    print("IR TOTAL CHECK PASSED (estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
