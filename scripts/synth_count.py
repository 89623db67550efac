#!/usr/bin/env python3
# ============================================================================
# synth_count.py : cell counts and area of a synthesized netlist
# ============================================================================
#
# usage: synth_count.py SYNTH_STAT_REPORT STANDARD_CELL_LIBERTY
#
# Reads the whole-design cell list of the Yosys statistics, which counts
# submodules in, and prints standard cells with and without buffers, their
# area, and the macros. Standard-cell areas come from Liberty, because the report rounds
# them to three digits.

import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()

# The design hierarchy's totals, or the only module of a flat netlist,
# from the line that counts all cells
section = text.split("=== design hierarchy ===")[-1]
section = re.split(r"\n\s+\d+\s+\S+\s+cells\n", section)[-1]

# Cell areas
areas = {}
for path in sys.argv[2:]:
    with open(path) as handle:
        name = None
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))

# Cell counts
totals = {"wires", "ports", "memories", "processes", "cells", "submodules"}
cells = {}
for line in section.splitlines():
    match = re.match(r"\s+(\d+)\s+\S+\s+(\w+)$", line)
    if match and match.group(2) not in totals:
        count, name = match.groups()
        cells[name] = (int(count), int(count) * areas.get(name, 0.0))

standard = {name: value for name, value in cells.items() if name.startswith("sg13g2_")}
macros = {name: value for name, value in cells.items() if not name.startswith("sg13g2_")}
buffers = {name: value for name, value in standard.items() if re.match(r"sg13g2_buf_\d+$", name)}
flops = {name: value for name, value in standard.items() if re.match(r"sg13g2_s?dfr", name)}

def total(group, index):
    return sum(value[index] for value in group.values())

print(f"{'Standard cells':34s} {total(standard, 0):8d}")
print(f"{'Standard cells without buffers':34s} {total(standard, 0) - total(buffers, 0):8d}")
print(f"{'Buffers':34s} {total(buffers, 0):8d}")
print(f"{'Flip-flops':34s} {total(flops, 0):8d}")
print(f"{'Standard-cell area (um2)':34s} {total(standard, 1):8.0f}")
print(f"{'Area without buffers (um2)':34s} {total(standard, 1) - total(buffers, 1):8.0f}")
for name, (count, area) in sorted(macros.items()):
    print(f"{'Macro ' + name:34s} {count:8d}")
