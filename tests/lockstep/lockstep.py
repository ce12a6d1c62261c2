#!/usr/bin/env python3
"""Runs a reference and a candidate bench under the same runs and compares their output traces edge by edge."""

import argparse
import concurrent.futures
import itertools
import json
import os
import re
import subprocess
import sys

KINDS = ("clk", "noc_clk")
RUN_SECONDS = 900


def run_name(run):
    name = re.sub(r" \+", ",", run.lstrip("+"))
    return re.sub(r"[^A-Za-z0-9_.,=+-]", "_", name)


def simulate(bench, run, clocks, trace, log):
    if os.path.exists(trace):
        os.remove(trace)
    command = [bench] + run.split() + clocks.split() + ["+lockstep_trace=" + trace]
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            return f"timed out after {RUN_SECONDS} s"
    if result.returncode != 0:
        return f"exited with status {result.returncode}"
    return None


# The bench's last line that is neither a Verilator report nor a figure
def bench_verdict(log):
    lines = [line.rstrip("\n") for line in open(log)]
    lines = [line for line in lines if line and not line.startswith("- ") and not line.startswith("FIGURE ")]
    return lines[-1] if lines else "no output"


class TraceError(Exception):
    pass


def read_ports(path):
    ports = {}
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            if not fields or fields[0] != "ports":
                break
            ports[fields[1]] = fields[2:]
    if sorted(ports) != sorted(KINDS):
        raise TraceError(f"{path} has no port lists for {' and '.join(KINDS)}")
    return ports


def edges(path, kind, ports):
    widths = {name: len(names) + 3 for name, names in ports.items()}
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if fields and fields[0] in KINDS:
                if len(fields) != widths[fields[0]]:
                    raise TraceError(f"{path}:{number} has {len(fields)} fields, {widths[fields[0]]} expected")
                if fields[0] == kind:
                    yield fields
            elif not fields or fields[0] != "ports":
                raise TraceError(f"{path}:{number} is not a trace line")


def first_difference(reference, candidate, kind, ports, label, stats):
    names = ports[kind]
    toggle_index = names.index("cmp_resp_valid") + 3 if "cmp_resp_valid" in names else None
    previous = None
    for ours, theirs in itertools.zip_longest(edges(reference, kind, ports), edges(candidate, kind, ports)):
        if ours is not None:
            stats[kind] += 1
            if toggle_index is not None:
                if previous is not None and ours[toggle_index] != previous:
                    stats["toggles"] += 1
                previous = ours[toggle_index]
        if ours == theirs:
            continue
        if ours is None:
            return float(theirs[2]), f"{kind} edge {theirs[1]} ({theirs[2]} ns): the reference trace has ended"
        where = f"{kind} edge {ours[1]} ({ours[2]} ns)"
        if theirs is None:
            return float(ours[2]), f"{where}: the {label} trace has ended"
        if ours[:3] != theirs[:3]:
            return float(ours[2]), f"{where}: {label} has {theirs[0]} edge {theirs[1]} at {theirs[2]} ns there"
        ports_differing = [f"{name} reference {mine} {label} {other}"
                           for name, mine, other in zip(names, ours[3:], theirs[3:]) if mine != other]
        return float(ours[2]), f"{where}: " + ", ".join(ports_differing)
    return None


def compare(reference, candidate, label):
    ports = read_ports(reference)
    if read_ports(candidate) != ports:
        raise TraceError(f"the {label} trace lists other ports than the reference")
    stats = {"clk": 0, "noc_clk": 0, "toggles": 0}
    differences = [difference for kind in KINDS
                   if (difference := first_difference(reference, candidate, kind, ports, label, stats))]
    return stats, min(differences)[1] if differences else None


def judge(directory, label, failures):
    traces = {side: os.path.join(directory, f"{side}.trace") for side in failures}
    for side, trace in traces.items():
        if not os.path.isfile(trace):
            return False, f"no {side} trace" + (f", the bench {failures[side]}" if failures[side] else "")
    try:
        stats, difference = compare(traces["reference"], traces[label], label)
    except TraceError as error:
        return False, str(error)
    if difference:
        return False, "first difference at " + difference
    for side, failure in failures.items():
        if failure:
            return False, f"{side} bench {failure}"
    if stats["clk"] == 0 or stats["noc_clk"] == 0:
        return False, "empty trace"
    if stats["toggles"] == 0:
        return False, "cmp_resp_valid never toggles in the reference trace"
    for side in failures:
        verdict = bench_verdict(os.path.join(directory, f"{side}.log"))
        if verdict != "BENCH PASS":
            return False, f"{side} bench ends with {verdict}"
    return True, (f"{stats['clk']} clk and {stats['noc_clk']} noc_clk edges identical, "
                  f"cmp_resp_valid toggles {stats['toggles']} times")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="bench built on the reference RTL")
    parser.add_argument("--candidate", required=True, help="bench built on the RTL under test")
    parser.add_argument("--label", default="current", help="name of the candidate in the report")
    parser.add_argument("--out", required=True, help="folder of the traces and logs")
    parser.add_argument("--clocks", default="", help="plusargs of the clock periods")
    parser.add_argument("--design", help="design.json whose bench runs are added")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("runs", nargs="*", help="more runs, each one string of plusargs")
    args = parser.parse_args()

    runs = json.load(open(args.design))["bench"]["plusargs"] if args.design else []
    runs += [run for run in args.runs if run not in runs]
    if not runs:
        sys.exit("lockstep: no runs given")
    for bench in (args.reference, args.candidate):
        if not os.access(bench, os.X_OK):
            sys.exit(f"lockstep: no bench at {bench}")

    # Both sides of every run, in parallel
    sides = {"reference": args.reference, args.label: args.candidate}
    failures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        pending = {}
        for run in runs:
            directory = os.path.join(args.out, run_name(run))
            os.makedirs(directory, exist_ok=True)
            for side, bench in sides.items():
                trace = os.path.join(directory, f"{side}.trace")
                log = os.path.join(directory, f"{side}.log")
                pending[(run, side)] = pool.submit(simulate, bench, run, args.clocks, trace, log)
        for key, future in pending.items():
            failures[key] = future.result()

    # One line a run, then the verdict
    failed = 0
    for run in runs:
        directory = os.path.join(args.out, run_name(run))
        passed, text = judge(directory, args.label, {side: failures[(run, side)] for side in sides})
        failed += not passed
        print(f"{run_name(run):<28} {'PASS' if passed else 'FAIL'}  {text}")
    if failed:
        print(f"LOCKSTEP FAIL: {failed} of {len(runs)} runs of the {args.label} RTL failed against the reference")
        sys.exit(1)
    print(f"LOCKSTEP PASS: {len(runs)} runs of the {args.label} RTL match the reference on every output and edge")


if __name__ == "__main__":
    main()
