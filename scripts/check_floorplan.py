#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys

LANDING = "fakeram_256x128"
REMAP = "fakeram7_128x64"
PIN_LAYERS = {"M3", "M5"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SCAN_FLOP = re.compile(r"^SDFH")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(path):
    """Yields the DEF's sections as lists of statements, each a list of words."""
    section = None
    current = []
    with open_text(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS") and len(words) > 1:
                    section = words[0]
                elif words[0] in ("DIEAREA", "UNITS", "ROW"):
                    yield words[0], words
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            current.extend(words)
            if current[-1] == ";":
                yield section, current
                current = []


def parse_def(path):
    layout = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "units": 1000}
    for section, words in statements(path):
        if section == "UNITS":
            layout["units"] = int(words[3])
        elif section == "DIEAREA":
            points = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif section == "ROW":
            layout["rows"].append((int(words[3]), int(words[4]), words[2], words))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            layout["components"][name] = (master, place)
        elif section == "PINS":
            pin = {"name": words[1], "use": "SIGNAL", "layers": [], "rects": []}
            for index, word in enumerate(words):
                if word == "USE":
                    pin["use"] = words[index + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[index + 1])
                    numbers = [int(value) for value in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", value)]
                    pin["rects"].append(tuple(numbers[:4]))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["place"] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            layout["pins"][pin["name"]] = pin
        elif section == "NETS":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            layers = set()
            rest = words[index:]
            for position, word in enumerate(rest):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and position + 1 < len(rest):
                    layers.add(rest[position + 1])
            layout["nets"][name] = (connections, layers)
        elif section == "BLOCKAGES":
            if "PLACEMENT" in words:
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                for start in range(0, len(numbers) - 3, 4):
                    layout["blockages"].append(tuple(numbers[start:start + 4]))
    return layout


def box_of(place, size, units):
    x, y, orient = place
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def pin_box(pin):
    x, y, orient = pin["place"]
    boxes = []
    for x0, y0, x1, y1 in pin["rects"]:
        if orient in ("S", "FS"):
            y0, y1 = -y1, -y0
        if orient in ("S", "FN"):
            x0, x1 = -x1, -x0
        if orient in ("W", "E", "FW", "FE"):
            x0, y0, x1, y1 = -y1, x0, -y0, x1
        boxes.append((x + x0, y + y0, x + x1, y + y1))
    return boxes


def routing_settings(flow_dir):
    highest = {}
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for line in script:
                code = line.split("#", 1)[0]
                if "set_routing_layers" not in code:
                    continue
                for option, low, high in re.findall(r"-(signal|clock)\s+(\S+?)-(\S+)", code):
                    highest[f"{os.path.basename(path)} -{option}"] = high
    return highest


def trace_chains(layout, chain_count):
    """Follows each scan_in port through SI/QN pairs, buffers and inverters to a scan_out port."""
    nets = layout["nets"]
    components = layout["components"]
    by_pin = {}
    port_net = {}
    for net, (connections, _) in nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                port_net[pin] = net
            else:
                by_pin[(owner, pin)] = net

    def next_stage(net, seen):
        """Returns ('flop', name) or ('port', name) reached from this net, or None."""
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in nets[current][0]:
                if owner == "PIN" and pin.startswith("scan_out"):
                    return ("port", pin)
                if owner != "PIN" and pin == "SI" and SCAN_FLOP.match(components[owner][0]):
                    return ("flop", owner)
            for owner, pin in nets[current][0]:
                if owner != "PIN" and PASS_THROUGH.match(components[owner][0]) and pin == "A":
                    output = by_pin.get((owner, "Y"))
                    if output:
                        queue.append(output)
        return None

    chains = {}
    for index in range(chain_count):
        port = f"scan_in[{index}]"
        net = port_net.get(port) or port_net.get(port.replace("[", "\\[").replace("]", "\\]"))
        length = 0
        end = None
        seen = set()
        while net:
            found = next_stage(net, seen)
            if not found:
                break
            kind, name = found
            if kind == "port":
                end = name
                break
            length += 1
            net = by_pin.get((name, "QN"))
        chains[index] = (length, end)
    return chains


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Checks a placed gsu_slice DEF and the flow settings against the floorplan.")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", help="LEF files for cell sizes (default: the kit's)")
    parser.add_argument("--flow-dir", default="flow/slice")
    parser.add_argument("--utilization", type=float, default=53.0, help="target, percent of the core")
    parser.add_argument("--tolerance", type=float, default=5.0, help="allowed distance from the target, points")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--chain-limit", type=int, default=1600)
    parser.add_argument("--top-layer", default="M5")
    args = parser.parse_args()

    lefs = args.lef or glob.glob(os.path.join(platform, "lef", "*.lef"))
    sizes = read_lef_sizes(lefs)
    layout = parse_def(args.def_file)
    units = layout["units"]
    failures = []

    def um(value):
        return value / units

    # core and utilization
    rows = layout["rows"]
    row_height = round(sizes[rows[0][2]][1] * units) if rows else 0
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + int(row[3][7]) * int(row[3][11]) for row in rows), max(row[1] for row in rows) + row_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, (master, place) in layout["components"].items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height * units * units
    utilization = 100.0 * used / core_area
    print(f"core {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um, utilization {utilization:.1f}% "
          f"(target {args.utilization:.0f} +- {args.tolerance:.0f})")
    if abs(utilization - args.utilization) > args.tolerance:
        failures.append(f"utilization {utilization:.1f}% is off the target of {args.utilization:.0f}%")

    # macros: sides, orientations and keep-outs
    macros = {LANDING: [], REMAP: []}
    for name, (master, place) in layout["components"].items():
        if master in macros:
            if place is None:
                failures.append(f"macro {name} is not placed")
                continue
            macros[master].append((name, place[2], box_of(place, sizes[master], units)))
    landing = sorted(macros[LANDING], key=lambda macro: macro[2][0])
    remap = sorted(macros[REMAP], key=lambda macro: (macro[2][0], macro[2][1]))
    if len(landing) != 4 or len(remap) != 4:
        failures.append(f"expected 4 {LANDING} and 4 {REMAP}, found {len(landing)} and {len(remap)}")
    for name, orient, box in landing:
        if core[3] - box[3] > units // 10:
            failures.append(f"{name} is {um(core[3] - box[3]):.2f} um below the upper edge")
    for first, second in zip(landing[0::2], landing[1::2]):
        if (first[1], second[1]) != ("FN", "N") or first[2][2] >= second[2][0]:
            failures.append(f"{first[0]} ({first[1]}) and {second[0]} ({second[1]}) are no pair facing each other")
    landing_bottom = min((box[1] for _, _, box in landing), default=core[3])
    for name, orient, box in remap:
        if (box[1] + box[3]) / 2 > (core[1] + core[3]) / 2:
            failures.append(f"{name} is in the upper half, away from the crossbar pins")
    columns = sorted({box[0] for _, _, box in remap})
    for name, orient, box in remap:
        wanted = "FN" if box[0] == columns[0] else "N"
        if orient != wanted:
            failures.append(f"{name} is {orient}, its pins do not face the remap channel")
    for name, orient, box in landing + remap:
        for blockage in layout["blockages"]:
            if overlap(box, blockage):
                failures.append(f"{name} overlaps the keep-out {[um(value) for value in blockage]}")
    print(f"macros: {len(landing)} {LANDING} from y {um(landing_bottom):.2f} to the upper edge, "
          f"{len(remap)} {REMAP} in columns at x {[round(um(x), 2) for x in columns]}, "
          f"{len(layout['blockages'])} keep-outs")

    # signal pins on the lower edge, on M3 or M5
    die = layout["die"]
    signal_pins = [pin for pin in layout["pins"].values() if pin["use"] not in ("POWER", "GROUND")]
    wrong = []
    for pin in signal_pins:
        if "place" not in pin:
            wrong.append(f"{pin['name']} is not placed")
            continue
        if not set(pin["layers"]) <= PIN_LAYERS:
            wrong.append(f"{pin['name']} is on {','.join(pin['layers'])}")
        if not any(box[1] <= die[1] for box in pin_box(pin)):
            wrong.append(f"{pin['name']} is not on the lower edge (at {um(pin['place'][0]):.2f}, {um(pin['place'][1]):.2f})")
    misplaced = len({message.split()[0] for message in wrong})
    print(f"pins: {len(signal_pins)} signal pins, {misplaced} off the lower edge or off M3/M5")
    failures.extend(wrong)

    # routing layers of the flow and of any routed wires
    ceiling = LAYER_ORDER.index(args.top_layer)
    settings = routing_settings(args.flow_dir)
    if not settings:
        failures.append(f"no set_routing_layers in {args.flow_dir}")
    for where, high in settings.items():
        if high not in LAYER_ORDER or LAYER_ORDER.index(high) > ceiling:
            failures.append(f"{where} routes up to {high}, above {args.top_layer}")
    high_wires = [net for net, (_, layers) in layout["nets"].items()
                  if any(layer in LAYER_ORDER and LAYER_ORDER.index(layer) > ceiling for layer in layers)]
    if high_wires:
        failures.append(f"{len(high_wires)} signal nets have wires above {args.top_layer}, such as {high_wires[0]}")
    print(f"routing: settings {settings or 'missing'}, {len(high_wires)} nets above {args.top_layer}")

    # scan chains
    flops = sum(1 for master, _ in layout["components"].values() if SCAN_FLOP.match(master))
    chains = trace_chains(layout, args.chains)
    stitched = 0
    for index, (length, end) in sorted(chains.items()):
        stitched += length
        if end != f"scan_out[{index}]" and end != f"scan_out\\[{index}\\]":
            failures.append(f"scan chain {index} does not reach scan_out[{index}] (stops after {length} flops)")
        if length > args.chain_limit:
            failures.append(f"scan chain {index} has {length} flops, over {args.chain_limit}")
    if stitched != flops:
        failures.append(f"{flops - stitched} of {flops} scan flops are on no chain")
    print(f"scan: {flops} scan flops, chains {[length for length, _ in chains.values()]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
