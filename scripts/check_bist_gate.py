#!/usr/bin/env python3
# ============================================================================
# check_bist_gate.py  Memory BIST runs on the final gate netlists
# ============================================================================

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import signal
import subprocess
import sys
import time

import check_scan

PARTS = 4
PART_MACROS = 23
FAIL_WORDS = 4

# Macro numbers inside a partition, and the top's slot maps at 92 to 99
PART_LAYOUT = [("fakeregfile_128x64", range(0, 16)), ("fakeram7_128x64", range(16, 18)),
               ("fakeram_256x64", range(18, 21)), ("fakeram_256x128", range(21, 23))]
TOP_LAYOUT = [("fakeram7_2048x39", range(92, 100))]
MACRO_TYPES = [name for name, _ in PART_LAYOUT + TOP_LAYOUT]

# Tests whose log carries the fail registers as read back
READBACK_TESTS = ("bist_only",)

FAIL_LINE = re.compile(r"^INFO BIST_FAIL(\d) ([0-9a-fA-FxXzZ]{8})\s*$")
MODULE_LINE = re.compile(r"^module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)


class CheckError(Exception):
    pass


def expected_bits(fault):
    bits = set()
    for name, numbers in PART_LAYOUT:
        if name == fault:
            bits.update(PART_MACROS * part + number for part in range(PARTS) for number in numbers)
    for name, numbers in TOP_LAYOUT:
        if name == fault:
            bits.update(numbers)
    return bits


def spans(bits):
    if not bits:
        return "none"
    groups = []
    for bit in bits:
        if groups and bit == groups[-1][1] + 1:
            groups[-1][1] = bit
        else:
            groups.append([bit, bit])
    return ", ".join(str(low) if low == high else f"{low}-{high}" for low, high in groups)


def fault_label(fault):
    return fault or "none"


# ============================================================================
# Netlists
# ============================================================================

def instance_count(text, cell):
    return len(re.findall(rf"^\s*{cell}\s+\S+\s*\(", text, re.M))


def read_netlists(top_path, part_path):
    texts = {}
    for label, path in (("top", top_path), ("partition", part_path)):
        if not os.path.isfile(path):
            raise CheckError(f"no {label} netlist {path}")
        with open(path) as stream:
            texts[label] = stream.read()

    top_modules = MODULE_LINE.findall(texts["top"])
    part_modules = MODULE_LINE.findall(texts["partition"])
    if "kve" not in top_modules:
        raise CheckError(f"{top_path} has no module kve")
    if "kve_part" in top_modules:
        raise CheckError(f"{top_path} defines kve_part itself, so the partitions would not run from {part_path}")
    if "kve_part" not in part_modules:
        raise CheckError(f"{part_path} has no module kve_part")

    counts = {"kve_part": instance_count(texts["top"], "kve_part")}
    if counts["kve_part"] != PARTS:
        raise CheckError(f"{top_path} holds {counts['kve_part']} kve_part instances, expected {PARTS}")
    for name, numbers in PART_LAYOUT:
        found = instance_count(texts["partition"], name)
        if found != len(numbers):
            raise CheckError(f"{part_path} holds {found} {name} instances, expected {len(numbers)}")
        counts[name] = found * PARTS
    for name, numbers in TOP_LAYOUT:
        found = instance_count(texts["top"], name)
        if found != len(numbers):
            raise CheckError(f"{top_path} holds {found} {name} instances, expected {len(numbers)}")
        counts[name] = found
    return counts


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# ============================================================================
# File list
# ============================================================================

def write_filelist(args):
    os.makedirs(args.work, exist_ok=True)

    files = [os.path.join(args.cells, name) for name in sorted(os.listdir(args.cells))
             if name.startswith("asap7sc7p5t_") and name.endswith(".v")]
    if not files:
        raise CheckError(f"no cell models in {args.cells}")
    files.append(os.path.join(args.cells, "empty.v"))
    files += args.model

    # Cell models exist for the R flavour only, as in the scan check
    for source, name in ((args.part_netlist, "kve_part_netlist.v"), (args.top_netlist, "kve_netlist.v")):
        target = os.path.join(args.work, name)
        check_scan.gate_copy(source, target)
        files.append(target)
    files += args.source

    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing file {path}")
    filelist = os.path.join(args.work, "files.f")
    with open(filelist, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    return filelist


# ============================================================================
# Runs
# ============================================================================

def simulate(args, filelist, test, fault):
    folder = os.path.join(args.work, test, fault_label(fault))
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "simulate.log")
    plusargs = [f"+test={test}"] + ([f"+mem_fault={fault}"] if fault else [])
    command = shlex.split(args.sim) + [filelist, args.bench_top] + plusargs
    run = {"test": test, "fault": fault, "log": log, "seconds": 0.0, "status": None, "error": None}

    # The simulator runs in a session of its own, so that a timeout ends
    # its compiler and its run together.
    start = time.monotonic()
    with open(log, "w") as stream:
        stream.write("# " + shlex.join(command) + "\n")
        stream.flush()
        try:
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            run["error"] = f"the simulator cannot be started: {error}"
            return run
        try:
            run["status"] = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            run["error"] = f"the simulation ran over {args.timeout} s"
    run["seconds"] = time.monotonic() - start
    print(f"bist gate: {test} {fault_label(fault)} ended after {run['seconds']:.0f} s", flush=True)
    return run


def judge(run):
    """Problems found in one run's log; an empty list is a pass."""
    if run["error"]:
        return [run["error"]]
    log = run["log"]
    if not os.path.isfile(log):
        return [f"no log {log}"]
    with open(log, errors="replace") as stream:
        lines = stream.read().splitlines()
    problems = []
    if run["status"] != 0:
        problems.append(f"the simulator exited with {run['status']}")

    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passes = [line for line in lines if line.strip() == "BENCH PASS"]
    problems += failures
    if not failures and not passes:
        problems.append("the run ended without a verdict")
    if failures or run["test"] not in READBACK_TESTS:
        return problems

    words = {}
    for line in lines:
        match = FAIL_LINE.match(line)
        if match:
            word = int(match.group(1))
            if word in words:
                problems.append(f"BIST_FAIL{word} printed twice")
            words[word] = match.group(2).lower()
    expected = expected_bits(run["fault"])
    for word in range(FAIL_WORDS):
        want = sum(1 << (bit - 32 * word) for bit in expected if 32 * word <= bit < 32 * word + 32)
        if word not in words:
            problems.append(f"BIST_FAIL{word} was not read back")
        elif not re.fullmatch(r"[0-9a-f]{8}", words[word]):
            problems.append(f"BIST_FAIL{word} reads {words[word]}, with unknown bits")
        elif int(words[word], 16) != want:
            got = int(words[word], 16)
            extra = [32 * word + bit for bit in range(32) if (got & ~want) >> bit & 1]
            lost = [32 * word + bit for bit in range(32) if (want & ~got) >> bit & 1]
            problems.append(f"BIST_FAIL{word} reads {words[word]}, expected {want:08x} "
                            f"(unexpected bits {spans(extra)}, missing bits {spans(lost)})")
    return problems


def fail_summary(log):
    words = {}
    if os.path.isfile(log):
        with open(log, errors="replace") as stream:
            for line in stream:
                match = FAIL_LINE.match(line)
                if match:
                    words[int(match.group(1))] = match.group(2).lower()
    return " ".join(words.get(word, "--------") for word in reversed(range(FAIL_WORDS)))


def report(runs):
    print(f"bist gate: {'test':<10} {'fault':<19} {'expected':>8}  {'BIST_FAIL3..0':<35} {'seconds':>7}  verdict")
    failed = 0
    for run in runs:
        problems = judge(run)
        failed += bool(problems)
        readback = fail_summary(run["log"]) if run["test"] in READBACK_TESTS else "(checked by the bench)"
        print(f"bist gate: {run['test']:<10} {fault_label(run['fault']):<19} {len(expected_bits(run['fault'])):>8}  "
              f"{readback:<35} {run['seconds']:>7.0f}  {'FAIL' if problems else 'pass'}")
        for problem in problems:
            print(f"bist gate:   {run['test']} {fault_label(run['fault'])}: {problem}")
        if problems:
            print(f"bist gate:   log {run['log']}")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--part-netlist")
    parser.add_argument("--cells")
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--source", action="append", default=[], help="bench sources, in order")
    parser.add_argument("--bench-top", default="kve_tb")
    parser.add_argument("--test", action="append", default=[])
    parser.add_argument("--fault", action="append", default=[],
                        help="macro type for +mem_fault, or none for a run without a fault")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work")
    parser.add_argument("--sim", default=os.environ.get("SIM_GATE", ""))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--judge", help="judge this log of one run instead of simulating")
    args = parser.parse_args()

    tests = args.test or ["bist_only"]
    faults = ["" if fault == "none" else fault for fault in (args.fault or ["none"])]
    try:
        for fault in faults:
            if fault and fault not in MACRO_TYPES:
                raise CheckError(f"unknown macro type {fault}")
        if args.judge:
            if len(faults) != 1 or len(tests) != 1:
                raise CheckError("--judge takes one --test and one --fault")
            runs = [{"test": tests[0], "fault": faults[0], "log": args.judge, "seconds": 0.0, "status": 0,
                     "error": None}]
        else:
            missing = [option for option in ("top_netlist", "part_netlist", "cells", "work")
                       if not getattr(args, option)]
            if missing:
                raise CheckError("missing options: " + ", ".join("--" + option.replace("_", "-") for option in missing))
            if not args.sim:
                raise CheckError("no simulator command (SIM_GATE)")
            counts = read_netlists(args.top_netlist, args.part_netlist)
            print(f"bist gate: {sum(count for name, count in counts.items() if name != 'kve_part')} macros, "
                  + ", ".join(f"{count} {name}" for name, count in counts.items()))
            for path in (args.top_netlist, args.part_netlist):
                print(f"bist gate: {path} sha256 {digest(path)[:12]}")
            filelist = write_filelist(args)
            pairs = [(test, fault) for test in tests for fault in faults]
            print(f"bist gate: {len(pairs)} runs, {args.jobs} at a time, timeout {args.timeout} s each", flush=True)
            with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
                runs = list(pool.map(lambda pair: simulate(args, filelist, *pair), pairs))
        failed = report(runs)
        if failed:
            raise CheckError(f"{failed} of {len(runs)} runs failed")
    except (CheckError, OSError) as error:
        print(f"BIST GATE CHECK FAILED: {error}")
        return 1
    print(f"BIST GATE CHECK PASSED: {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
