#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Placed slice against its floorplan and scan targets
# ----------------------------------------------------------------------------
"""Usage: check_floorplan.py DEF SETUP_TCL LEF... (exit 1 on a fault, 2 on unreadable input)"""

import re
import sys

# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*variable\s+(\w+)\s+(.*?)\s*$")
    with open(path) as setup:
        for line in setup:
            match = pattern.match(line)
            if match:
                value = match.group(2).split("#")[0].strip()
                settings[match.group(1)] = value.strip("{}").split()
    return settings


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    if start is None:
        return []
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return " ".join(lines[start + 1:end]).split(";")


def read_def(path):
    with open(path) as def_file:
        lines = [line.strip() for line in def_file]
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "rows": []}
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["dbu"] = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif line.startswith("ROW "):
            words = line.split()
            design["rows"].append((float(words[3]), float(words[4]), int(words[7])))

    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for entry in section(lines, "COMPONENTS"):
        match = component.search(entry)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, float(x), float(y), orient)
        elif entry.strip():
            name = entry.split()[1]
            design["components"][name] = (entry.split()[2], "UNPLACED", 0.0, 0.0, "N")

    for entry in section(lines, "PINS"):
        words = entry.split()
        if not words:
            continue
        name = words[1]
        direction = re.search(r"DIRECTION\s+(\w+)", entry)
        layer = re.search(r"LAYER\s+(\w+)", entry)
        placed = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name] = (
            direction.group(1) if direction else "",
            layer.group(1) if layer else "",
            (float(placed.group(1)), float(placed.group(2))) if placed else None,
            "USE POWER" in entry or "USE GROUND" in entry)

    for entry in section(lines, "SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))

    for entry in section(lines, "NETS"):
        words = entry.split()
        if not words:
            continue
        name = words[1]
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][name] = terms
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def unescape(name):
    return name.replace("\\", "")


class Checker:
    def __init__(self, design, settings, sizes):
        self.design = design
        self.settings = settings
        self.sizes = sizes
        self.dbu = design.get("dbu", 1000.0)
        self.faults = []
        self.figures = []

    def fault(self, text):
        self.faults.append(text)

    def setting(self, name):
        if name not in self.settings:
            self.fault(f"setting {name} is missing from the flow's setup")
            return None
        return self.settings[name]

    def box(self, name):
        master, _, x, y, orient = self.design["components"][name]
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x / self.dbu, y / self.dbu, x / self.dbu + width, y / self.dbu + height)

    def core(self):
        rows = self.design["rows"]
        site = 0.054
        height = 0.27
        x0 = min(r[0] for r in rows) / self.dbu
        y0 = min(r[1] for r in rows) / self.dbu
        x1 = max(r[0] / self.dbu + r[2] * site for r in rows)
        y1 = max(r[1] for r in rows) / self.dbu + height
        return (x0, y0, x1, y1)

    def macros(self):
        return [name for name, (master, *_) in self.design["components"].items()
                if master.startswith("fakeram")]

    def check_utilization(self):
        target = self.setting("utilization")
        tolerance = self.setting("util_tolerance")
        if target is None or tolerance is None:
            return
        target = float(target[0])
        below, above = (float(value) for value in tolerance)
        area = 0.0
        for name, (master, status, *_) in self.design["components"].items():
            if master not in self.sizes:
                self.fault(f"{name}: master {master} has no LEF size")
                continue
            if master.startswith(("FILLER", "DECAP")):
                continue
            width, height = self.sizes[master]
            area += width * height
        x0, y0, x1, y1 = self.core()
        core_area = (x1 - x0) * (y1 - y0)
        utilization = area / core_area
        self.figures.append(f"core {x1 - x0:.3f} x {y1 - y0:.3f} um, aspect {(x1 - x0) / (y1 - y0):.2f}")
        self.figures.append(f"utilization {100 * utilization:.1f}% (cells, taps and macros over core)")
        if not target - below <= utilization <= target + above:
            self.fault(f"utilization {100 * utilization:.1f}% outside "
                       f"{100 * (target - below):.0f}% to {100 * (target + above):.0f}%")
        aspect = (x1 - x0) / (y1 - y0)
        if not 1.7 <= aspect <= 2.3:
            self.fault(f"core aspect {aspect:.2f} is not about 2:1")
        if y1 - y0 < 92.0:
            self.fault(f"core height {y1 - y0:.2f} um is under 92 um")

    def check_macros(self):
        orients = {"R0": "N", "MY": "FN", "R180": "S", "MX": "FS"}
        allowed = [orients.get(o, o) for o in (self.setting("macro_orients") or [])]
        halo = float((self.setting("macro_halo") or ["0"])[0])
        x0, y0, x1, y1 = self.core()
        macros = self.macros()
        if len(macros) != 3:
            self.fault(f"{len(macros)} macros placed, 3 expected")
        boxes = {name: self.box(name) for name in macros}
        for name in macros:
            master, status, _, _, orient = self.design["components"][name]
            left, bottom, right, top = boxes[name]
            if status not in ("FIXED", "FIRM"):
                self.fault(f"macro {unescape(name)} is {status}, not fixed")
            if orient not in allowed:
                self.fault(f"macro {unescape(name)} in orientation {orient}")
            if left < x0 or bottom < y0 or right > x1 or top > y1:
                self.fault(f"macro {unescape(name)} leaves the core")
            # Pins on the west edge in N, on the east edge in FN
            facing = {"N": -1, "FN": 1}.get(orient)
            if facing is not None:
                edge = left if facing < 0 else right
                room = edge - x0 if facing < 0 else x1 - edge
                for other, (oleft, obottom, oright, otop) in boxes.items():
                    if other != name and obottom < top and bottom < otop:
                        gap = edge - oright if facing < 0 else oleft - edge
                        if gap >= -1e-6:
                            room = min(room, gap)
                if room < 10.0:
                    self.fault(f"macro {unescape(name)} pins face only {room:.1f} um of logic")
            self.figures.append(f"macro {unescape(name)} {master} {orient} at {left:.2f} {bottom:.2f}")
        for name, (master, status, x, y, orient) in self.design["components"].items():
            if master.startswith("fakeram") or master not in self.sizes:
                continue
            cx0, cy0, cx1, cy1 = self.box(name)
            for macro, (left, bottom, right, top) in boxes.items():
                if (cx0 < right + halo - 1e-3 and left - halo + 1e-3 < cx1 and
                        cy0 < top + halo - 1e-3 and bottom - halo + 1e-3 < cy1):
                    self.fault(f"cell {unescape(name)} inside the {halo} um keep-out of {unescape(macro)}")
                    break

    def check_pins(self):
        die = [value / self.dbu for value in self.design["die"]]
        edges = {"west": lambda x, y: abs(x - die[0]) < 0.5,
                 "east": lambda x, y: abs(x - die[2]) < 0.5,
                 "south": lambda x, y: abs(y - die[1]) < 0.5}
        top_layer = layer_number((self.setting("signal_layers") or ["M1-M6"])[0].split("-")[-1])
        for name, (direction, layer, placed, supply) in self.design["pins"].items():
            if supply:
                continue
            if placed is None:
                self.fault(f"pin {name} is not placed")
                continue
            x, y = placed[0] / self.dbu, placed[1] / self.dbu
            if name.startswith("csr_"):
                side = "south"
            elif direction == "INPUT":
                side = "west"
            else:
                side = "east"
            if not edges[side](x, y):
                self.fault(f"pin {name} ({direction.lower()}) at {x:.2f} {y:.2f} is not on the {side} edge")
            number = layer_number(layer)
            if number is None or number < 4 or (top_layer and number > top_layer):
                self.fault(f"pin {name} on layer {layer}")
        self.figures.append(f"{len(self.design['pins'])} pins checked for side and layer")

    def check_layers(self):
        signal = self.setting("signal_layers")
        if signal:
            top = layer_number(signal[0].split("-")[-1])
            if top is None or top > 6:
                self.fault(f"signal layers {signal[0]} reach above M6")
        for layer in self.design["special_layers"]:
            number = layer_number(layer)
            if number is None or number > 6:
                self.fault(f"supply wires on {layer}, above M6")

    def check_scan(self):
        chains = int((self.setting("scan_chains") or ["0"])[0])
        excluded = self.setting("scan_excluded") or []
        components = self.design["components"]
        flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
        for name, (master, *_) in components.items():
            if re.match(r"DFF[HL]Q", master) and not any(
                    re.fullmatch(pattern.replace("*", ".*"), unescape(name)) for pattern in excluded):
                self.fault(f"flop {unescape(name)} ({master}) is not a scan flop")
        # Repair may put buffers or inverter pairs into a chain: follow them
        sinks = {}
        outputs = {}
        port_net = {}
        for net, terms in self.design["nets"].items():
            for inst, pin in terms:
                if inst == "PIN":
                    port_net[pin] = net
                else:
                    sinks.setdefault(net, []).append((inst, pin))
                    if pin in ("QN", "Y"):
                        outputs[inst] = net

        def scan_successors(net, depth=0):
            found = []
            for inst, pin in sinks.get(net, []):
                master = components.get(inst, ("",))[0]
                if pin == "SI":
                    found.append((inst, 0))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", master) and depth < 16:
                    inverted = 1 if master.startswith("INV") else 0
                    found += [(next_inst, flips + inverted) for next_inst, flips
                              in scan_successors(outputs.get(inst), depth + 1)]
            return found

        def reaches(net, target, depth=0):
            if net == target:
                return 0
            for inst, pin in sinks.get(net, []):
                master = components.get(inst, ("",))[0]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master) and depth < 16:
                    flips = reaches(outputs.get(inst), target, depth + 1)
                    if flips is not None:
                        return flips + (1 if master.startswith("INV") else 0)
            return None

        seen = set()
        lengths = []
        for chain in range(chains):
            net = port_net.get(f"scan_in[{chain}]")
            length = 0
            inversions = 0
            while net is not None:
                successors = scan_successors(net)
                if not successors:
                    break
                if len(successors) != 1:
                    self.fault(f"chain {chain}: net {net} feeds {len(successors)} scan inputs")
                    break
                flop, flips = successors[0]
                if flop in seen:
                    self.fault(f"chain {chain}: flop {unescape(flop)} on two chains")
                    break
                seen.add(flop)
                length += 1
                inversions += flips + 1
                net = outputs.get(flop)
            flips = reaches(net, port_net.get(f"scan_out[{chain}]"))
            if flips is None:
                self.fault(f"chain {chain} does not reach scan_out[{chain}]")
            elif (inversions + flips) % 2 == 1:
                self.fault(f"chain {chain}: {length} flops and {flips} inverters, so it inverts")
            lengths.append(length)
        if len(port_net) and chains != 8:
            self.fault(f"{chains} scan chains set, 8 expected")
        missing = flops - seen
        if missing:
            self.fault(f"{len(missing)} scan flops on no chain, such as {unescape(sorted(missing)[0])}")
        if lengths and max(lengths) - min(lengths) > 1:
            self.fault(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
        self.figures.append(f"{len(lengths)} scan chains of {min(lengths or [0])} to {max(lengths or [0])} flops")


def main(arguments):
    if len(arguments) < 3:
        print(__doc__)
        return 2
    try:
        design = read_def(arguments[0])
        settings = read_settings(arguments[1])
        sizes = read_lef_sizes(arguments[2:])
    except (OSError, ValueError, StopIteration) as error:
        print(f"check_floorplan: cannot read inputs: {error}")
        return 2
    if not design["rows"] or "die" not in design:
        print("check_floorplan: the DEF has no rows or die area")
        return 2
    checker = Checker(design, settings, sizes)
    checker.check_utilization()
    checker.check_macros()
    checker.check_pins()
    checker.check_layers()
    checker.check_scan()
    for figure in checker.figures:
        print(figure)
    for fault in checker.faults:
        print(f"FAULT {fault}")
    print(f"check_floorplan: {'FAIL' if checker.faults else 'PASS'} ({len(checker.faults)} faults)")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
