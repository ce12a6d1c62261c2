#!/usr/bin/env python3
"""Bad inputs of the power estimate, made from the workload's SAIF."""

import re
import sys
from pathlib import Path

saif, out = Path(sys.argv[1]), Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
lines = saif.read_text().splitlines(keepends=True)

# SRAM clock nets dropped below the top level, where the ports clk and noc_clk stay
clock_net = re.compile(r"^(\s+)\((clk|rclk|wclk) \(")
depths = [len(match[1]) for line in lines if (match := clock_net.match(line))]
top = min(depths)
kept = [line for line in lines if not ((match := clock_net.match(line)) and len(match[1]) > top)]
dropped = len(lines) - len(kept)
if dropped == 0:
    sys.exit("make_cases: no SRAM clock net found below the top level")
(out / "no_sram_clocks.saif").write_text("".join(kept))
print(f"make_cases: no_sram_clocks.saif without {dropped} clock nets")

(out / "missing.spef").unlink(missing_ok=True)
