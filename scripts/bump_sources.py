#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bump_sources.py  Top drop-analysis feed points under the bumps
# ----------------------------------------------------------------------------
"""Writes the [power] sources of the top's sign-off configuration.

Usage: bump_sources.py --floorplan TCL --def DEF (--write TOML | --check TOML | --print)
"""

import argparse
import re
import sys

MARKER = "# Feed points, written by scripts/bump_sources.py"

# A bump lands on a pad of about 16 um. Points every 2 um along the M9
# straps under it stand for the pad's contact, since one point at its centre
# crowds the whole bump's current into one spot of the thin M9.
PAD_WIDTH = 16.0
POINT_STEP = 2.0

# ----------------------------------------------------------------------------
# Floorplan script
# ----------------------------------------------------------------------------


def tcl_number(text, name):
    found = re.search(r"^\s*set\s+%s\s+([-0-9.]+)\s*$" % re.escape(name), text, re.M)
    if not found:
        raise SystemExit(f"floorplan: no 'set {name} NUMBER'")
    return float(found.group(1))


def read_floorplan(path):
    text = open(path).read()
    return tcl_number(text, "bump_pitch"), tcl_number(text, "bump_first")


# Bump centres of one net along one axis, from the die's lower-left corner:
# VDD from the first bump on, VSS half a pitch later. A bump at the die's
# edge counts while its centre is on the die.
def bump_centres(pitch, first, net, length):
    centre = first + (pitch / 2 if net == "VSS" else 0.0)
    centres = []
    while centre < length:
        centres.append(round(centre, 3))
        centre += pitch
    return centres


# ----------------------------------------------------------------------------
# Floorplan DEF
# ----------------------------------------------------------------------------


def read_def(path):
    units = 1000.0
    die = None
    straps = {(net, layer): [] for net in ("VDD", "VSS") for layer in ("M8", "M9")}
    net = None
    in_special = False
    shape = re.compile(r"(M8|M9) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = (float(words[6]) / units, float(words[7]) / units)
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif in_special and words[0] == "END" and words[1:2] == ["SPECIALNETS"]:
                break
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in ("VDD", "VSS"):
                found = shape.search(line)
                if not found:
                    continue
                layer, width, x1, y1, x2, y2 = found.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                box = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
                half = int(width) // 2
                if layer == "M9":
                    box[0] -= half
                    box[2] += half
                else:
                    box[1] -= half
                    box[3] += half
                straps[(net, layer)].append(tuple(value / units for value in box))
    if die is None:
        raise SystemExit(f"{path}: no die area")
    return die, straps


def on_wire(boxes, x, y):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes)


# ----------------------------------------------------------------------------
# Bumps and points
# ----------------------------------------------------------------------------


# Each pad feeds the M9 straps of its net that lie wholly under it, at points
# every 2 um along them on the die, and must stand over an M8 strap of its
# net too
def feed_points(floorplan_path, def_path):
    pitch, first = read_floorplan(floorplan_path)
    (width, height), straps = read_def(def_path)
    half_pad = PAD_WIDTH / 2
    count = int(round(PAD_WIDTH / POINT_STEP))
    offsets = [-half_pad + POINT_STEP * (index + 0.5) for index in range(count)]
    bumps = {}
    points = {}
    for net in ("VDD", "VSS"):
        bumps[net] = []
        found = []
        for y in bump_centres(pitch, first, net, height):
            if not on_wire(straps[(net, "M8")], width / 2, y):
                raise SystemExit(f"{def_path}: no {net} M8 strap at y = {y:.3f} um")
            for x in bump_centres(pitch, first, net, width):
                under = sorted(round((left + right) / 2, 3) for left, bottom, right, top in straps[(net, "M9")]
                               if x - half_pad <= left and right <= x + half_pad and bottom <= y <= top)
                if not under:
                    raise SystemExit(f"{def_path}: no {net} M9 strap under the bump at ({x:.3f}, {y:.3f})")
                bumps[net].append((x, y))
                for strap in under:
                    for step in offsets:
                        point = (strap, round(y + step, 3))
                        if not 0.0 < point[1] < height:
                            continue
                        if not on_wire(straps[(net, "M9")], *point):
                            raise SystemExit(f"{def_path}: point {point} is off the {net} M9 straps")
                        found.append(point)
        points[net] = found
    return pitch, bumps, points


def block_text(floorplan_path, def_path):
    pitch, bumps, points = feed_points(floorplan_path, def_path)
    lines = [
        MARKER,
        "# Bumps %.0f um apart on each rail and %.0f um between VDD and VSS in x and y."
        % (pitch, pitch / 2),
        "# Each %.0f um pad feeds points %.0f um apart on the M9 straps of its net"
        % (PAD_WIDTH, POINT_STEP),
        "# under it (%d bumps on VDD, %d on VSS)." % (len(bumps["VDD"]), len(bumps["VSS"])),
    ]
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        for x, y in points[net]:
            lines.append(f'  ["M9", {x:.3f}, {y:.3f}],')
        lines.append("]")
    return "\n".join(lines) + "\n", bumps


def split_toml(path):
    text = open(path).read()
    at = text.find(MARKER)
    if at < 0:
        return text, None
    return text[:at], text[at:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write")
    action.add_argument("--check")
    action.add_argument("--print", action="store_true")
    arguments = parser.parse_args()

    block, bumps = block_text(arguments.floorplan, arguments.def_path)
    counts = ", ".join(f"{len(bumps[net])} bumps on {net}" for net in ("VDD", "VSS"))
    if arguments.print:
        sys.stdout.write(block)
    elif arguments.write:
        head, _ = split_toml(arguments.write)
        if not head.endswith("\n\n"):
            head = head.rstrip("\n") + "\n\n"
        with open(arguments.write, "w") as toml:
            toml.write(head + block)
        print(f"{arguments.write}: {counts}")
    else:
        _, tail = split_toml(arguments.check)
        if tail != block:
            print(f"{arguments.check}: feed points differ from the floorplan; run make bump-sources")
            return 1
        print(f"{arguments.check}: feed points match, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
