#!/usr/bin/env python3
# ============================================================================
# antenna_ratios.py : gates over the antenna limit in a deck's report
# ============================================================================
#
# usage: antenna_ratios.py REPORT.lyrdb [--limit 200] [--stand 220]
#
# The deck reports a gate under each layer from the first whose
# cumulative ratio breaks Ant.b, and a gate of two halves under each
# half, so the gates are listed once, at their largest ratio. Markers are in the coordinates of the cell that holds the
# gate (a partition's gates in the partition's own frame). A gate up to
# the stand figure is listed and passes. Any marker of another rule, a
# value that cannot be read or a missing report fails.

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
          "TopMetal1": "tm1", "TopMetal2": "tm2"}


def fail(message):
    print(f"FAIL strict_antenna: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {args.report}: {error}")
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None or len(categories) == 0:
        fail(f"{args.report} has no rule list or no item list")

    gates = {}
    others = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.find("values")]
        shape = re.search(r"polygon: \(([^)]*)\)", values[0]) if values else None
        if shape is None:
            fail(f"a marker of {category} in {cell} has no polygon")
        points = [tuple(float(number) for number in point.split(",")) for point in shape.group(1).split(";")]
        centre = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))

        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if match is None:
            others.append((category, cell, centre))
            continue
        if match.group(1) not in LAYERS:
            fail(f"unknown layer in {category}")
        ratios = dict(re.findall(r"\[#(\w+)\] float: ([-\d.eE+]+)", " ".join(values[1:])))
        key = f"sum_m1_{LAYERS[match.group(1)]}" if match.group(1) != "Metal1" else "m1_ratio"
        if key not in ratios:
            fail(f"a marker of {category} in {cell} has no {key}")
        ratio = float(ratios[key])

        # The two halves of one gate share its net's figures
        net = (cell, round(centre[0], 1), ratios.get("m1_ratio"), ratios.get("m2_ratio"))
        if net not in gates or ratio > gates[net][0]:
            gates[net] = (ratio, match.group(1), centre)

    for category, cell, centre in others:
        print(f"rule {category} in {cell} at {centre[0]:.2f} {centre[1]:.2f}")
    worst = 0.0
    for (cell, *rest), (ratio, layer, (x, y)) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        worst = max(worst, ratio)
        print(f"gate in {cell} at {x:.2f} {y:.1f}: cumulative {ratio:.1f} up to {layer}")

    over = sum(1 for ratio, layer, centre in gates.values() if ratio > args.stand)
    if others or over:
        fail(f"{over} gates over {args.stand:g} and {len(others)} markers of other rules")
    print(f"PASS strict_antenna: {len(gates)} gates over {args.limit:g}, the largest {worst:.1f}, "
          f"none over {args.stand:g}")


if __name__ == "__main__":
    main()
