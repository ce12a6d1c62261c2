#!/usr/bin/env python3
"""Bad copies of an apc LEF abstract, each with one pin that pin_table.py must refuse."""

import argparse
import os
import re

RECT = re.compile(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)")


def size_of(lines):
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    raise SystemExit("make_cases: the LEF has no SIZE")


def pin_lines(lines, name):
    for start, line in enumerate(lines):
        if line.strip() == f"PIN {name}":
            end = next(index for index in range(start, len(lines)) if lines[index].strip() == f"END {name}")
            return start, end
    raise SystemExit(f"make_cases: the LEF has no PIN {name}")


def move(line, shift_x, shift_y):
    match = RECT.match(line)
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    return (f"{match.group(1)}{x0 + shift_x:.3f} {y0 + shift_y:.3f} {x1 + shift_x:.3f} {y1 + shift_y:.3f}"
            f"{match.group(6)}\n")


# test_mode lifted 2 um off the south edge
def off_edge(lines, width, height):
    start, end = pin_lines(lines, "test_mode")
    return lines[:start] + [move(line, 0, 2) if RECT.match(line) else line for line in lines[start:end]] + lines[end:]


# A copy of test_mode, 0.192 um further east, named spare_in, which no row of the table takes
def unknown_pin(lines, width, height):
    start, end = pin_lines(lines, "test_mode")
    copy = [move(line, 0.192, 0) if RECT.match(line) else line.replace("test_mode", "spare_in")
            for line in lines[start:end + 1]]
    return lines[:end + 1] + copy + lines[end + 1:]


# sched_req_valid drawn on the east edge while the rest of sched_req_* stays on the west
def split_group(lines, width, height):
    start, end = pin_lines(lines, "sched_req_valid")
    result = list(lines)
    for index in range(start, end):
        match = RECT.match(lines[index])
        if match:
            x0, x1 = float(match.group(2)), float(match.group(4))
            result[index] = move(lines[index], width - x1 - x0, 0)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        lines = handle.readlines()
    width, height = size_of(lines)

    os.makedirs(arguments.out, exist_ok=True)
    for fault in (off_edge, unknown_pin, split_group):
        path = os.path.join(arguments.out, f"{fault.__name__}.lef")
        with open(path, "w") as handle:
            handle.writelines(fault(lines, width, height))
        print(f"make_cases: {path}")


if __name__ == "__main__":
    main()
