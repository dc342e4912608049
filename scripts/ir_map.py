#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py  Static IR drop map of one supply net
# ----------------------------------------------------------------------------
"""Usage: ir_map.py --csv NET.voltage.csv --net NET --design NAME --supply VOLTS
                 --out MAP.png [--ground NET...] [--convert CMD]

Reads the solver's voltage file (Instance, Terminal, Layer, X location,
Y location, Voltage; positions in um, voltages in V) and draws the worst
drop in each bin in mV. Ground nets count from 0 V, power nets from the
supply. Exit 0 with the map written, 1 when the file cannot be read or drawn."""

import argparse
import csv
import os
import shlex
import subprocess
import sys

COLUMNS = ("X location", "Y location", "Voltage")
MAX_BINS = 200
MAP_PIXELS = 800
MARGIN = 20
TITLE_HEIGHT = 66
BAR_WIDTH = 24
LABEL_WIDTH = 90
EMPTY = (225, 225, 225)

# Dark blue for no drop to yellow for the worst
STOPS = ((0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)),
         (0.75, (94, 201, 98)), (1.0, (253, 231, 37)))

# ----------------------------------------------------------------------------
# Voltage file
# ----------------------------------------------------------------------------


def read_voltages(path):
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path} has no column {', '.join(missing)}")
        for row in reader:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                raise ValueError(f"{path} line {reader.line_num}: not a number")
    if not points:
        raise ValueError(f"{path} holds no nodes")
    return points


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def bin_drops(points, nominal):
    xs = [x for x, _, _ in points]
    ys = [y for _, y, _ in points]
    x0, x1, y0, y1 = min(xs), max(xs), min(ys), max(ys)
    longest = max(x1 - x0, y1 - y0, 1e-6)
    shortest = max(min(x1 - x0, y1 - y0), longest / MAX_BINS)

    # About one node a bin where the nodes are sparse
    bins = min(MAX_BINS, max(8, round((len(points) * longest / shortest) ** 0.5) - 1))
    step = longest / bins
    columns = int((x1 - x0) / step) + 1
    rows = int((y1 - y0) / step) + 1
    grid = [[None] * columns for _ in range(rows)]
    worst = (-1.0, 0.0, 0.0)
    for x, y, volts in points:
        drop = abs(volts - nominal) * 1e3
        column = int((x - x0) / step)
        row = int((y - y0) / step)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
        if drop > worst[0]:
            worst = (drop, x, y)
    return grid, worst, (x0, y0, x1, y1)


def write_ppm(path, grid, top_mv):
    rows = len(grid)
    columns = len(grid[0])
    scale = max(1, MAP_PIXELS // max(rows, columns))
    map_width = columns * scale
    map_height = rows * scale
    width = MARGIN + map_width + MARGIN + BAR_WIDTH + LABEL_WIDTH
    height = TITLE_HEIGHT + map_height + MARGIN
    pixels = bytearray(b"\xff" * (width * height * 3))

    def paint(x, y, rgb):
        offset = (y * width + x) * 3
        pixels[offset:offset + 3] = bytes(rgb)

    # Map, north up
    for row in range(rows):
        for column in range(columns):
            value = grid[row][column]
            rgb = EMPTY if value is None else colour(value / top_mv if top_mv > 0 else 0.0)
            for dy in range(scale):
                y = TITLE_HEIGHT + map_height - 1 - (row * scale + dy)
                for dx in range(scale):
                    paint(MARGIN + column * scale + dx, y, rgb)

    # Colour scale beside it
    bar_x = MARGIN + map_width + MARGIN
    for y in range(map_height):
        rgb = colour(1.0 - y / max(map_height - 1, 1))
        for dx in range(BAR_WIDTH):
            paint(bar_x + dx, TITLE_HEIGHT + y, rgb)

    with open(path, "wb") as image:
        image.write(f"P6 {width} {height} 255\n".encode())
        image.write(pixels)
    return width, height, bar_x, map_height


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--convert", default="convert")
    parser.add_argument("--font", default="DejaVu-Sans")
    options = parser.parse_args()

    try:
        points = read_voltages(options.csv)
    except (OSError, ValueError) as error:
        print(f"ir map: FAIL, cannot read: {error}")
        return 1
    nominal = 0.0 if options.net in options.ground else options.supply
    grid, (worst_mv, worst_x, worst_y), (x0, y0, x1, y1) = bin_drops(points, nominal)
    share = 100.0 * worst_mv / 1e3 / options.supply
    top_mv = max(worst_mv, 1e-3)

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    ppm = os.path.splitext(options.out)[0] + ".ppm"
    width, height, bar_x, map_height = write_ppm(ppm, grid, top_mv)

    title = f"{options.design} {options.net} static IR drop (estimate)"
    worst = f"worst {worst_mv:.2f} mV, {share:.2f}% of {options.supply:g} V"
    extent = f"{x1 - x0:.0f} x {y1 - y0:.0f} um, {len(points)} nodes"
    label_x = bar_x + BAR_WIDTH + 6
    command = shlex.split(options.convert) + [
        ppm, "-font", options.font, "-fill", "black",
        "-pointsize", "15", "-annotate", f"+{MARGIN}+22", title,
        "-pointsize", "12", "-annotate", f"+{MARGIN}+40", worst,
        "-annotate", f"+{MARGIN}+56", extent,
        "-annotate", f"+{label_x}+{TITLE_HEIGHT + 10}", f"{top_mv:.2f} mV",
        "-annotate", f"+{label_x}+{TITLE_HEIGHT + map_height // 2 + 4}", f"{top_mv / 2:.2f} mV",
        "-annotate", f"+{label_x}+{TITLE_HEIGHT + map_height}", "0 mV",
        options.out]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        print(f"ir map: FAIL, cannot start the image converter: {error}")
        return 1
    if run.returncode != 0 or not os.path.isfile(options.out):
        print(f"ir map: FAIL, the image converter stopped: {run.stdout.strip()}")
        return 1
    os.remove(ppm)
    print(f"ir map: {options.out}: {options.net} worst {worst_mv:.2f} mV ({share:.2f}%) "
          f"at {worst_x:.2f} {worst_y:.2f} um, {len(points)} nodes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
