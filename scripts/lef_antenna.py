#!/usr/bin/env python3
# ============================================================================
# lef_antenna.py : a partition abstract with the gate area behind each input
# ============================================================================
#
# usage: lef_antenna.py LEF TABLE OUTPUT
#
# write_abstract_lef gives the partition's pins no antenna values. TABLE,
# written by flow/gcr_part/antenna_table.tcl from the routed partition,
# holds each input's gate area in um2. Each input pin with a gate area
# gets ANTENNAMODEL OXIDE1 and ANTENNAGATEAREA after its USE line, so that
# the level above sees the gates behind it. The partition's port diodes are
# left out (no ANTENNADIFFAREA), since the router may join one to its pin
# only above the layer that breaks the rule. Every input of the table must
# be an input pin of the LEF and every input pin of the LEF a line of the
# table, or nothing is written.

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lef_antenna.py LEF TABLE OUTPUT")
    lef_path, table_path, out_path = sys.argv[1:]

    areas = {}
    with open(table_path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"lef_antenna.py: {table_path}:{number}: expected a pin and an area")
            areas[fields[0]] = float(fields[1])

    lines = open(lef_path).read().split("\n")
    out = []
    pin = None
    direction = None
    inputs = set()
    written = 0
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin, direction = match.group(1), None
        match = re.match(r"\s*DIRECTION\s+(\S+)", line)
        if match and pin is not None:
            direction = match.group(1)
            if direction == "INPUT":
                inputs.add(pin)
        out.append(line)
        if pin is not None and direction == "INPUT" and re.match(r"\s*USE\s+\S+\s*;", line):
            if pin not in areas:
                sys.exit(f"lef_antenna.py: input pin {pin} has no line in {table_path}")
            if areas[pin] > 0:
                indent = re.match(r"(\s*)", line).group(1)
                out.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                out.append(f"{indent}ANTENNAGATEAREA {areas[pin]:.4f} ;")
                written += 1
            pin = None

    unknown = sorted(set(areas) - inputs)
    if unknown:
        sys.exit(f"lef_antenna.py: {len(unknown)} inputs of the table are no input pins of {lef_path}: {unknown[:5]}")
    with open(out_path, "w") as out_file:
        out_file.write("\n".join(out))
    print(f"lef_antenna.py: gate areas on {written} of {len(inputs)} input pins in {out_path}")


if __name__ == "__main__":
    main()
