#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# count_buffers.py  Buffers and inverters of a netlist, by class
# ----------------------------------------------------------------------------
"""Counts the buffer and inverter cells of a gate-level netlist by the class
that their instance names give (the prefix that each repair step uses), and
prints a table with the count of all standard cells of the netlist, taps,
fillers and hardened blocks left out. With --tsv FILE the counts are also
written as rows of class and count."""

import argparse
import collections
import re
import sys

# Instance name prefixes of each class, first match wins
CLASSES = [
    ("hold", r"hold\d"),
    ("hold ECO", r"eco_hold"),
    ("slew and load", r"load_slew\d"),
    ("long wire", r"max_length\d"),
    ("setup rebuffering", r"rebuffer\d"),
    ("setup remapping", r"remap\d"),
    ("clock tree", r"clkbuf"),
    ("clock delay", r"(csr_clk_delay|clk_port_delay|slice_clk_delay)"),
    ("port", r"(input|output|port_buffer)\d"),
    ("scan output", r"scan_out_driver"),
    ("synthesis", r"_\d+_$"),
]

CELL = re.compile(r"^\s*((?:BUF|HB|INV|CKINV)\w*)\s+(\\\S+|\w+)\s*\(")
STANDARD_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_[LRS]L?)\s+(\\\S+|\w+)\s*\(")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def classify(instance):
    name = instance.lstrip("\\").split("/")[-1]
    for label, pattern in CLASSES:
        if re.match(pattern, name) or (label == "synthesis" and re.search(pattern, name)):
            return label
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--tsv")
    args = parser.parse_args()

    counts = collections.Counter()
    cells = 0
    with open(args.netlist) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                counts[classify(match.group(2))] += 1
            match = STANDARD_CELL.match(line)
            if match and not PHYSICAL_ONLY.match(match.group(1)):
                cells += 1
    if not counts:
        sys.exit(f"{args.netlist}: no buffer or inverter found")

    repair = sum(counts[label] for label in
                 ("hold", "hold ECO", "slew and load", "long wire", "setup rebuffering", "setup remapping"))
    rows = [(label, counts[label]) for label, _ in CLASSES + [("other", None)] if counts[label]]
    for label, count in rows:
        print(f"{label:20s} {count:8d}")
    print(f"{'timing repair':20s} {repair:8d}")
    print(f"{'all':20s} {sum(counts.values()):8d}")
    print(f"{'standard cells':20s} {cells:8d}")
    if args.tsv:
        with open(args.tsv, "w") as out:
            for label, count in rows + [("timing repair", repair), ("all", sum(counts.values())),
                                        ("standard cells", cells)]:
                out.write(f"{label}\t{count}\n")


if __name__ == "__main__":
    main()
