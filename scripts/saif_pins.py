#!/usr/bin/env python3
"""Give every cell and SRAM pin of a flat netlist the activity of the net it is connected to in a SAIF."""

import re
import sys

saif_in, netlist, scope, saif_out = sys.argv[1:]

# Nets of the scope
lines = open(saif_in).read().splitlines(keepends=True)
path = scope.split("/")
depth, start = 0, None
for number, line in enumerate(lines):
    match = re.match(r"^( *)\(INSTANCE (\S+)\s*$", line)
    if match and len(match[1]) == depth + 1 and depth < len(path) and match[2] == path[depth]:
        depth += 1
        if depth == len(path):
            start = number
            break
if start is None:
    sys.exit(f"saif_pins: no scope {scope} in {saif_in}")
indent = " " * len(path)
end = lines.index(indent + ")\n", start)
activity = {}
for line in lines[start + 1:end]:
    match = re.match(r"^" + indent + r"  \((\S+) (\(T0 .*\))\)\s*$", line)
    if match:
        activity[match[1].replace("\\", "")] = match[2]
if not activity:
    sys.exit(f"saif_pins: no nets in {scope}")

# Connections of the netlist
text = open(netlist).read()
if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
    sys.exit(f"saif_pins: {netlist} is not a flat netlist of one module")
widths = {}
for declaration in re.finditer(r"^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);", text, re.M):
    widths[declaration[3]] = (int(declaration[1]), int(declaration[2]))
identifier = r"\\\S+ |[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?"


def bits(expression):
    """Net bits of an expression, most significant first, with None for a constant or a gap."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        return [bit for part in re.findall(r"\\\S+ |[^,{}\s][^,{}]*", expression[1:-1]) for bit in bits(part)]
    constant = re.fullmatch(r"(\d+)'[bhd]\w+", expression)
    if constant:
        return [None] * int(constant[1])
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    sliced = re.fullmatch(r"(\w+)\s*\[(\d+):(\d+)\]", expression)
    if sliced:
        high, low = int(sliced[2]), int(sliced[3])
        step = -1 if high >= low else 1
        return [f"{sliced[1]}[{index}]" for index in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [re.sub(r"\s+", "", expression)]


scopes = []
pins = found = 0
for instance in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(" + identifier + r")\s*\((.*?)\);", text, re.M | re.S):
    if instance[1] in ("module", "wire", "input", "output", "inout", "assign"):
        continue
    name = instance[2].lstrip("\\").strip()
    entries = []
    for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", instance[3]):
        nets = bits(expression)
        for position, net in enumerate(nets):
            if net is None:
                continue
            pin_name = pin if len(nets) == 1 else f"{pin}\\[{len(nets) - 1 - position}\\]"
            pins += 1
            if net in activity:
                found += 1
                entries.append(f"{indent}   ({pin_name} {activity[net]})\n")
    if entries:
        scopes.append(f"{indent} (INSTANCE {name}\n{indent}  (NET\n{''.join(entries)}{indent}  )\n{indent} )\n")
if pins == 0:
    sys.exit(f"saif_pins: no instance pins in {netlist}")

# The scope keeps its own nets, and its child scopes are replaced by one scope per instance.
net_end = lines.index(indent + " )\n", start)
output = lines[:net_end + 1] + scopes + lines[end:]
open(saif_out, "w").write("".join(output))
print(f"saif_pins: {found} of {pins} instance pins of {netlist} on a net of the SAIF, {len(scopes)} instances")
