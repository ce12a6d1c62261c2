#!/usr/bin/env python3
"""Power of a signoff run by group, by macro with its enable duty, and by kind of cell, for the run records."""

import argparse
import json
import re
import sys
from pathlib import Path

# Kinds of standard cell, by the name that the flow gives an instance
KINDS = [
    ("clock tree buffers", re.compile(r"^(clkbuf|delaybuf|sram_clock_buffer)")),
    ("hold buffers", re.compile(r"^hold\d")),
    ("repair and port buffers", re.compile(r"^(place|rebuffer|split|clone|load_slew|input|output|port_buffer|scan_in_buffer|scan_out_buffer)\d*")),
    ("synthesized logic", re.compile(r"^_\d+_$")),
]
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
MACRO_ENABLES = {"clk": ("ce_in",), "rclk": ("ren_in",), "wclk": ("wen_in",)}


def fail(message):
    print(f"power_breakdown: {message}")
    sys.exit(1)


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in path.read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="signoff run folder, e.g. build/signoff/apc")
    parser.add_argument("--period-ns", type=float, default=1.176)
    args = parser.parse_args()

    report = args.run / "report.json"
    instances = args.run / "power/instances.tsv"
    activity_file = args.run / "activity/activity.tcl"
    for path in (report, instances, activity_file):
        if not path.is_file():
            fail(f"missing {path}")
    figures = json.loads(report.read_text())["figures"]
    activity = read_activity(activity_file)

    # Groups as signoff reports them
    print("Group                              mW")
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if name not in figures:
            fail(f"report.json has no figure {name}")
        print(f"{name:<30} {figures[name]:8.2f}")

    rows = []
    header = None
    for line in instances.read_text().splitlines():
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"line of {instances} not understood: {line}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        fail(f"no instances in {instances}")

    # Macros with the toggle rate of each clock pin and the duty of its enable
    cycles_per_second = 1e9 / args.period_ns
    print()
    print("Macro" + " " * 52 + "Liberty mW  clock pin  edges per cycle  enable duty")
    macro_total = 0.0
    for row in rows:
        if not row["cell"].startswith("fake"):
            continue
        name = row["instance"]
        watts = float(row["total_w"])
        macro_total += watts
        pins = [pin for pin in MACRO_CLOCK_PINS if f"{name}.{pin}" in activity]
        if not pins:
            fail(f"no clock pin activity for {name}")
        for index, pin in enumerate(pins):
            toggles = activity[f"{name}.{pin}"][0] / cycles_per_second
            enable = next((activity[f"{name}.{e}"][1] for e in MACRO_ENABLES[pin] if f"{name}.{e}" in activity), None)
            if enable is None:
                fail(f"no enable activity for {name}.{pin}")
            label = f"{name} ({row['cell']})" if index == 0 else ""
            power = f"{watts * 1e3:10.2f}" if index == 0 else " " * 10
            print(f"{label:<56} {power}  {pin:<9}  {toggles:15.3f}  {enable:11.3f}")
    print(f"{'macros, Liberty':<56} {macro_total * 1e3:10.2f}")

    # Standard cells by kind, and registers and clock gates by unit
    kinds = {}
    units = {}
    for row in rows:
        cell = row["cell"]
        if cell.startswith("fake") or cell.startswith("TAPCELL") or cell.startswith("FILLER"):
            continue
        watts = float(row["total_w"])
        name = row["instance"]
        if cell.startswith(("SDF", "DFF", "ICG")):
            kind = "clock gates" if cell.startswith("ICG") else "registers"
            unit = name.split(".")[0] if "." in name else "port registers"
            units.setdefault((kind, unit), [0, 0.0])
            units[(kind, unit)][0] += 1
            units[(kind, unit)][1] += watts
        else:
            kind = next((label for label, pattern in KINDS if pattern.match(name)), "other cells")
        kinds.setdefault(kind, [0, 0.0])
        kinds[kind][0] += 1
        kinds[kind][1] += watts
    print()
    print("Standard cells                     cells       mW")
    for kind, (count, watts) in sorted(kinds.items(), key=lambda item: -item[1][1]):
        print(f"{kind:<30} {count:9d} {watts * 1e3:8.2f}")
    print()
    print("Registers and clock gates by unit  cells       mW")
    for (kind, unit), (count, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit + ', ' + kind:<30} {count:9d} {watts * 1e3:8.2f}")


if __name__ == "__main__":
    main()
