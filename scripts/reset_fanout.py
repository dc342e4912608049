#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_fanout.py  Registers fed by each asynchronously cleared flop
# ----------------------------------------------------------------------------
"""Usage: reset_fanout.py NETLIST LIBERTY... (exit 2 on unreadable input)

Lists, for every flop with an asynchronous clear or set in a flat netlist,
the sequential inputs that its output reaches through combinational cells.
The slices and the SRAMs end a path like a register; any other cell that
the Liberty files do not describe stops the script."""

import gzip
import re
import sys
from collections import defaultdict


def read_liberty(paths):
    outputs = {}
    sequential = set()
    asynchronous = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            pins = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*[^}]*?direction\s*:\s*(\w+)", body)
            outputs[name] = {pin for pin, direction in pins if direction == "output"}
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                sequential.add(name)
            if re.search(r"\b(clear|preset)\s*:", body):
                asynchronous.add(name)
    return outputs, sequential, asynchronous


def read_netlist(path):
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    with open(path) as handle:
        text = handle.read()
    body = text[text.index("module pow_top"):]
    for match in pattern.finditer(body):
        cell, name, ports = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)", ports))
        instances[name.strip()] = (cell, {pin: net.strip() for pin, net in connections.items()})
    return instances


BLOCKS = re.compile(r"^(pow_slice|fakeram_\w+)$")


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    try:
        outputs, sequential, asynchronous = read_liberty(sys.argv[2:])
        instances = read_netlist(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"reset_fanout: cannot read inputs: {error}")
        return 2
    if not instances:
        print("reset_fanout: no instances read")
        return 2

    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in outputs.get(cell, set()):
                loads[net].append((name, pin))

    stages = sorted(name for name, (cell, _) in instances.items() if cell in asynchronous)
    if not stages:
        print("reset_fanout: no flop with an asynchronous clear or set")
        return 2
    for stage in stages:
        cell, pins = instances[stage]
        nets = [pins[pin] for pin in outputs[cell] if pin in pins]
        ends = set()
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name, pin in loads.get(net, []):
                load_cell, load_pins = instances[name]
                if load_cell not in outputs and not BLOCKS.match(load_cell):
                    print(f"reset_fanout: cell {load_cell} of {name} is in no Liberty file")
                    return 2
                if load_cell in sequential or load_cell not in outputs:
                    ends.add(f"{name}/{pin}")
                    continue
                for out in outputs[load_cell]:
                    driven = load_pins.get(out)
                    if driven and driven not in seen:
                        seen.add(driven)
                        nets.append(driven)
        print(f"reset fanout: {stage} ({cell}) -> {len(ends)} inputs")
        for end in sorted(ends):
            print(f"  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
