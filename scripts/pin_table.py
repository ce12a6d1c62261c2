#!/usr/bin/env python3
"""Pin table of the integration notes, as an RST list-table, from the LEF abstract of apc."""

import argparse
import re
import sys

from check_lef_bands import LefError, parse

SUPPLY_USES = ("POWER", "GROUND")

# Shapes within this distance of the outline touch it
TOLERANCE = 0.001

# Rows in the order of the integration notes. A prefix row takes every pin that starts with one of its
# prefixes, a bus row the bits of one bus and a pins row the named pins.
ROWS = (
    ("prefix", ("sched_hint_",)),
    ("prefix", ("sched_req_",)),
    ("prefix", ("cmp_rel_",)),
    ("prefix", ("cmp_resp_",)),
    ("prefix", ("cmp_q0_", "cmp_q1_")),
    ("prefix", ("dma_cpl_",)),
    ("pins", ("noc_rst_n", "noc_clk")),
    ("prefix", ("dma_desc_",)),
    ("pins", ("clk",)),
    ("pins", ("scan_en",)),
    ("pins", ("rst_n",)),
    ("bus", ("scan_in",)),
    ("bus", ("scan_out",)),
    ("pins", ("test_mode",)),
)

AXIS = {"west": "y", "east": "y", "north": "x", "south": "x"}


def takes(row, pin):
    kind, names = row
    if kind == "prefix":
        return any(pin.startswith(prefix) for prefix in names)
    if kind == "bus":
        return re.fullmatch(re.escape(names[0]) + r"\[\d+\]", pin) is not None
    return pin in names


def row_name(row):
    kind, names = row
    if kind == "prefix":
        return ", ".join(f"{prefix}*" for prefix in names)
    if kind == "bus":
        return f"{names[0]}[]"
    return ", ".join(names)


# Edge, layer and low edge along it of one pin, or the reason it has none
def place_pin(name, pin, outline):
    left, bottom, right, top = outline
    touching = []
    nearest = None
    for port in pin["ports"]:
        for layer, (x0, y0, x1, y1), line in port:
            edges = []
            if x0 <= left + TOLERANCE:
                edges.append(("west", y0 - bottom))
            if x1 >= right - TOLERANCE:
                edges.append(("east", y0 - bottom))
            if y0 <= bottom + TOLERANCE:
                edges.append(("south", x0 - left))
            if y1 >= top - TOLERANCE:
                edges.append(("north", x0 - left))
            touching.extend((edge, layer, low, line) for edge, low in edges)
            gaps = (("west", x0 - left), ("east", right - x1), ("south", y0 - bottom), ("north", top - y1))
            gap = min(gaps, key=lambda item: item[1])
            if nearest is None or gap[1] < nearest[1]:
                nearest = (gap[0], gap[1], layer, line)

    if nearest is None:
        return None, f"pin {name} has no shape"
    if not touching:
        edge, gap, layer, line = nearest
        return None, (f"pin {name} is on no edge: its {layer} shape (line {line}) lies {gap:.3f} um "
                      f"inside the {edge} edge")
    edges = sorted({edge for edge, _, _, _ in touching})
    if len(edges) > 1:
        return None, f"pin {name} touches the {' and '.join(edges)} edges"
    layers = sorted({layer for _, layer, _, _ in touching})
    if len(layers) > 1:
        return None, f"pin {name} reaches the {edges[0]} edge on {' and '.join(layers)}"
    return (edges[0], layers[0], min(low for _, _, low, _ in touching)), None


def table_row(row, members):
    kind, names = row
    edges = sorted({edge for edge, _, _ in members.values()})
    layers = sorted({layer for _, layer, _ in members.values()})
    if len(edges) > 1 or len(layers) > 1:
        parts = {}
        for pin, (edge, layer, _) in sorted(members.items()):
            parts.setdefault(f"{edge} {layer}", []).append(pin)
        listed = [f"{part} ({', '.join(pins) if len(pins) <= 4 else f'{len(pins)} pins'})"
                  for part, pins in sorted(parts.items(), key=lambda item: -len(item[1]))]
        spread = "edges" if len(edges) > 1 else "layers"
        return None, f"{row_name(row)} is split over {len(parts)} {spread}: {', '.join(listed)}"
    edge, layer = edges[0], layers[0]
    lows = sorted(low for _, _, low in members.values())

    if kind == "prefix":
        label = ", ".join(f"``{prefix}*``" for prefix in names) + f" ({len(members)})"
    elif kind == "bus":
        bits = sorted(int(re.search(r"\[(\d+)\]", pin).group(1)) for pin in members)
        if bits != list(range(bits[0], bits[-1] + 1)):
            return None, f"{names[0]} has gaps in its bits {bits[0]} to {bits[-1]}"
        label = f"``{names[0]}[{bits[-1]}:{bits[0]}]``"
    else:
        label = ", ".join(f"``{pin}``" for pin in names)

    if kind == "pins":
        values = [f"{members[pin][2]:.3f}" for pin in names]
        span = values[0] if len(values) == 1 else ", ".join(values[:-1]) + " and " + values[-1]
    elif len(lows) == 1 or f"{lows[0]:.3f}" == f"{lows[-1]:.3f}":
        span = f"{lows[0]:.3f}"
    else:
        span = f"{lows[0]:.3f} to {lows[-1]:.3f}"
    return (label, edge, layer, f"{AXIS[edge]} {span}"), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--macro", default="apc")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    def fail(messages):
        for message in messages:
            print(f"pin_table: FAIL {message}", file=sys.stderr)
        return 1

    try:
        with open(arguments.lef) as handle:
            macros = parse(handle.read())
    except (OSError, LefError) as error:
        return fail([f"{arguments.lef} can't be read: {error}"])
    if arguments.macro not in macros:
        return fail([f"no MACRO {arguments.macro} in {arguments.lef} (found {', '.join(macros) or 'none'})"])
    block = macros[arguments.macro]
    if block["size"] is None:
        return fail([f"MACRO {arguments.macro} has no SIZE"])
    width, height = block["size"]
    left, bottom = -block["origin"][0], -block["origin"][1]
    outline = (left, bottom, left + width, bottom + height)

    # Pins to rows
    failures = []
    members = [{} for _ in ROWS]
    unclaimed = []
    signals = [name for name, pin in block["pins"].items() if pin["use"] not in SUPPLY_USES]
    if not signals:
        failures.append(f"MACRO {arguments.macro} has no signal pins")
    for name in signals:
        claims = [index for index, row in enumerate(ROWS) if takes(row, name)]
        if not claims:
            unclaimed.append(name)
        elif len(claims) > 1:
            failures.append(f"pin {name} falls in more than one row: {', '.join(row_name(ROWS[i]) for i in claims)}")
        else:
            members[claims[0]][name] = None
    if unclaimed:
        failures.append(f"no row takes the signal pin{'s' if len(unclaimed) > 1 else ''} {', '.join(sorted(unclaimed))}")

    # Edge of every signal pin
    for taken in members:
        for name in taken:
            taken[name], problem = place_pin(name, block["pins"][name], outline)
            if problem:
                failures.append(problem)

    rows = []
    for row, taken in zip(ROWS, members):
        kind, names = row
        if kind == "pins":
            missing = [pin for pin in names if pin not in taken]
            if missing:
                failures.append(f"the abstract has no pin {', '.join(missing)}")
                continue
        elif not taken:
            failures.append(f"the abstract has no pin {row_name(row)}")
            continue
        if None in taken.values():
            continue
        cells, problem = table_row(row, taken)
        if problem:
            failures.append(problem)
        else:
            rows.append(cells)
    if failures:
        return fail(failures)

    # RST list-table
    lines = [f".. Generated by scripts/pin_table.py from {arguments.lef}", "", ".. list-table::",
             "   :header-rows: 1", ""]
    for cells in (("Pins", "Edge", "Layer", "Span along the edge (um)"),) + tuple(rows):
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    text = "\n".join(lines) + "\n"

    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
        print(f"pin_table: {len(rows)} rows, {len(signals)} signal pins, written to {arguments.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
