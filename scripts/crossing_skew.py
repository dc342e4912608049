#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_skew.py  csr_clk skew that the clk crossings tolerate
# ----------------------------------------------------------------------------
"""Usage: crossing_skew.py SIGNOFF_DIR (exit 2 on unreadable input)

Reads the slack tables of a sign-off run of the top (timing/MODE/CORNER/
sta.tsv) and gives, for each mode and corner, the worst setup and hold slack
of the register paths from clk to csr_clk and from csr_clk to clk, and from
them the skew of csr_clk against clk at the pins that those paths allow.
csr_clk arriving d later adds d to the setup slack and takes d from the hold
slack of paths into it, and the reverse for paths out of it. Each table
holds the worst path of each endpoint only, so a crossing path that ends on
a register whose worst path stays inside one clock is not seen."""

import glob
import os
import sys


def read_table(path):
    clock_of = {}
    slacks = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink" and len(fields) == 4:
                clock_of[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and len(fields) == 7 and fields[3] == "0":
                if fields[2] in ("setup", "hold"):
                    slacks.append((fields[2], float(fields[4]) * 1000.0, fields[5], fields[6]))
    return clock_of, slacks


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    tables = sorted(glob.glob(os.path.join(sys.argv[1], "timing", "*", "*", "sta.tsv")))
    if not tables:
        print(f"crossing_skew: no timing/*/*/sta.tsv under {sys.argv[1]}")
        return 2
    print("mode   corner  check  clk->csr_clk  csr_clk->clk  (ps)")
    tolerance = {}
    for table in tables:
        corner = os.path.basename(os.path.dirname(table))
        mode = os.path.basename(os.path.dirname(os.path.dirname(table)))
        clock_of, slacks = read_table(table)
        if not clock_of or not slacks:
            print(f"crossing_skew: no sink or slack rows in {table}")
            return 2
        worst = {}
        for check, slack, end, start in slacks:
            source = clock_of.get(start.rsplit("/", 1)[0])
            target = clock_of.get(end.rsplit("/", 1)[0])
            if source and target and source != target:
                key = (check, source, target)
                worst[key] = min(worst.get(key, slack), slack)
        needed = [(check, a, b) for check in ("setup", "hold") for a, b in (("clk", "csr_clk"), ("csr_clk", "clk"))]
        missing = [key for key in needed if key not in worst]
        if missing:
            print(f"crossing_skew: {mode} {corner}: no path seen for {missing}")
            return 2
        for check in ("setup", "hold"):
            print(f"{mode:6} {corner:6}  {check:5}  {worst[(check, 'clk', 'csr_clk')]:12.1f}  "
                  f"{worst[(check, 'csr_clk', 'clk')]:12.1f}")
        late = min(worst[("hold", "clk", "csr_clk")], worst[("setup", "csr_clk", "clk")])
        early = min(worst[("setup", "clk", "csr_clk")], worst[("hold", "csr_clk", "clk")])
        tolerance[(mode, corner)] = (late, early)
    print()
    print("mode   corner  csr_clk late by up to  csr_clk early by up to  (ps)")
    for (mode, corner), (late, early) in sorted(tolerance.items()):
        print(f"{mode:6} {corner:6}  {late:21.1f}  {early:22.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
