#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# split_supply_pins.py  Slice supply pins cut at the top's M7 straps
# ----------------------------------------------------------------------------
"""Copies the slice's LEF with each M6 supply pin cut into segments.

Usage: split_supply_pins.py --top-floorplan TCL IN.lef OUT.lef

Every segment but the two at the ends is centred on a crossing of the top's
M7 strap of its net, with its edges half-way to the next crossings. The
metal is unchanged. The top's drop analysis draws a macro's current at the
middle of each pin shape, so one shape for a whole strap would put each
slice's current at the centre line of the slice, where no M7 strap lands.
"""

import argparse
import re
import sys

from ir_sources import read_top, top_strap_centres

SUPPLIES = ("VDD", "VSS")


def cut_points(crossings, left, right):
    inside = [x for x in crossings if left < x < right]
    return [(first + second) / 2 for first, second in zip(inside, inside[1:])]


def split(lef_text, top_path):
    margin, slice_x, straps = read_top(top_path)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", lef_text, re.M)
    if not size:
        raise SystemExit("LEF: no SIZE")
    width = float(size.group(1))
    crossings = {net: top_strap_centres(margin, slice_x, straps, net, width) for net in SUPPLIES}

    out = []
    pin = None
    layer = None
    counts = {net: [0, 0] for net in SUPPLIES}
    rect = re.compile(r"^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$")
    for line in lef_text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            layer = None
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        found = rect.match(line)
        if pin in SUPPLIES and layer == "M6" and found:
            indent = found.group(1)
            x1, y1, x2, y2 = (float(value) for value in found.groups()[1:])
            bottom, top = found.group(3), found.group(5)
            if x2 - x1 < y2 - y1:
                raise SystemExit(f"LEF: {pin} M6 shape at x = {x1} is not a horizontal strap")
            cuts = [f"{x:.3f}" for x in cut_points(crossings[pin], x1, x2)]
            edges = [found.group(2)] + cuts + [found.group(4)]
            if len(edges) < 3:
                raise SystemExit(f"LEF: {pin} strap at y = {y1} meets fewer than two M7 straps")
            for left, right in zip(edges, edges[1:]):
                out.append(f"{indent}RECT  {left} {bottom} {right} {top} ;")
            counts[pin][0] += 1
            counts[pin][1] += len(edges) - 1
            continue
        out.append(line)

    for net in SUPPLIES:
        if counts[net][0] == 0:
            raise SystemExit(f"LEF: no M6 shape of pin {net}")
    return "\n".join(out) + "\n", counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-floorplan", required=True)
    parser.add_argument("lef_in")
    parser.add_argument("lef_out")
    arguments = parser.parse_args()

    text, counts = split(open(arguments.lef_in).read(), arguments.top_floorplan)
    with open(arguments.lef_out, "w") as lef:
        lef.write(text)
    summary = ", ".join(f"{net} {straps} straps in {segments} segments"
                        for net, (straps, segments) in counts.items())
    print(f"{arguments.lef_out}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
