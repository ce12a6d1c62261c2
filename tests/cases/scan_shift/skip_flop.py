#!/usr/bin/env python3
"""Copies a stitched netlist with one scan flop bypassed, so its chain is one stage short."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/apc/final.v")
    parser.add_argument("--chains", type=Path, default=ROOT / "build/apc/scan_chains.txt")
    parser.add_argument("--out", type=Path, default=ROOT / "build/scan_shift/case/skip_flop.v")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    text = args.netlist.read_text()
    netlist = scan_shift.Netlist(text, args.netlist)
    members = scan_shift.read_chains(args.chains)[args.chain]
    middle = len(members) // 2
    before, skipped, after = (netlist.instances[name] for name in members[middle - 1:middle + 2])

    # The flop after the middle one takes its scan input from the flop before it
    start, end = after.spans["SI"]
    source = text[slice(*before.spans["QN"])]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + source + " " + text[end:])
    print(f"chain {args.chain}: SI of {after.name} now from {before.name}/QN, "
          f"{skipped.name} (position {middle}) bypassed")


if __name__ == "__main__":
    main()
