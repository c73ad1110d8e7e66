#!/usr/bin/env python3
"""Check the placed top level: slice rows and channels, port sides, supply bumps and signal layers."""
import argparse
import re
import sys
from collections import defaultdict

SLICE = "gsu_slice"
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}

# each port group's edge, and for the memory ports the half of the die they sit over
PORT_SIDES = [
    (r"m0_axi_.*", "top", "west"),
    (r"m1_axi_.*", "top", "east"),
    (r"ahb_.*|hclk|hresetn", "top", None),
    (r"s_seed_.*|m_edge_.*|m_feat_.*|clk|rst_n", "bottom", None),
    (r"scan_.*|test_mode", "bottom", None),
    (r"ring_in\[.*", "left", None),
    (r"ring_out\[.*", "right", None),
]


def read_def(path):
    design = {"components": {}, "pins": {}, "wire_layers": defaultdict(set), "units": 1000}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if found:
            name, master, x, y, orient = found.groups()
            design["components"][name] = (master, int(x), int(y), orient)
    elif section == "PINS":
        name = re.match(r"\s*- (\S+)", statement).group(1)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if layer and place and "USE POWER" not in statement and "USE GROUND" not in statement:
            design["pins"][name.replace("\\", "")] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    elif section == "NETS":
        name = re.match(r"\s*- (\S+)", statement).group(1)
        for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", statement):
            design["wire_layers"][layer].add(name)


def read_lef(path):
    """Sizes of the macros, and for each the mean height of its signal pins as a share of its own."""
    macros = {}
    macro = None
    in_signal_pin = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pin_y": []}
            elif macro and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                in_signal_pin = True
            elif macro and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                in_signal_pin = False
            elif macro and words[0] == "END" and len(words) == 2 and words[1] not in ("PORT",):
                if words[1] == macro:
                    macro = None
                else:
                    in_signal_pin = False
            elif macro and in_signal_pin and words[0] == "RECT":
                y1, y2 = float(words[2]), float(words[4])
                macros[macro]["pin_y"].append((y1 + y2) / 2)
    return macros


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(design, slice_view, bump_views, bump_pitch, max_channel):
    faults = []
    units = design["units"]
    die = design["die"]
    width, height = slice_view["size"][0] * units, slice_view["size"][1] * units
    pins_low = sum(slice_view["pin_y"]) / len(slice_view["pin_y"]) < slice_view["size"][1] / 2

    slices = {name: place for name, place in design["components"].items() if place[0] == SLICE}
    if len(slices) != 8:
        faults.append(f"{len(slices)} slices placed, 8 expected")
    north = sorted((place[1], name) for name, place in slices.items() if int(re.search(r"(\d+)$", name).group(1)) % 2 == 0)
    south = sorted((place[1], name) for name, place in slices.items() if int(re.search(r"(\d+)$", name).group(1)) % 2 == 1)

    # rows, orientation and the pin edges toward the spine
    north_low = min((slices[name][2] for _, name in north), default=0)
    south_high = max((slices[name][2] + height for _, name in south), default=0)
    if north_low < south_high:
        faults.append("the even slices do not lie north of the odd ones")
    for row, want in ((north, "N"), (south, "FS")):
        for column, (_, name) in enumerate(row):
            master, x, y, orient = slices[name]
            index = int(re.search(r"(\d+)$", name).group(1))
            if index // 2 != column:
                faults.append(f"{name} stands in column {column}, expected {index // 2}")
            if orient != want:
                faults.append(f"{name} is placed {orient}, expected {want}")
            facing_down = pins_low if orient in ("N", "FN") else not pins_low
            if facing_down != (row is north):
                faults.append(f"{name} turns its pins away from the spine")

    # channels between the slices of a row: narrow and free of cells
    cells = [(name, place) for name, place in design["components"].items()
             if place[0] != SLICE and not place[0].startswith("BUMP_")]
    widths = []
    for row in (north, south):
        for (left_x, left), (right_x, right) in zip(row, row[1:]):
            channel = right_x - (left_x + width)
            widths.append(channel / units)
            if channel < 0 or channel > max_channel * units:
                faults.append(f"channel between {left} and {right} is {channel / units:.3f} um")
            low = slices[left][2]
            box = (left_x + width, low, right_x, low + height)
            inside = [name for name, place in cells if box[0] <= place[1] < box[2] and box[1] <= place[2] < box[3]]
            if inside:
                faults.append(f"{len(inside)} cells in the channel between {left} and {right}, such as {inside[0]}")
    for name, place in slices.items():
        box = (place[1], place[2], place[1] + width, place[2] + height)
        if not (die[0] <= box[0] and box[2] <= die[2] and die[1] <= box[1] and box[3] <= die[3]):
            faults.append(f"{name} lies outside the die")

    # port sides: the die edge nearest to each pin, which must touch it
    centre = (die[0] + die[2]) / 2
    for name, (layer, x, y) in design["pins"].items():
        rule = next(((side, half) for pattern, side, half in PORT_SIDES if re.fullmatch(pattern, name)), None)
        if rule is None:
            faults.append(f"port {name} has no side assigned")
            continue
        side, half = rule
        gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        nearest = min(gaps, key=gaps.get)
        if nearest != side or gaps[nearest] > units:
            faults.append(f"port {name} at ({x / units:g}, {y / units:g}) is not on the {side} edge")
        if half == "west" and x > centre or half == "east" and x < centre:
            faults.append(f"port {name} is not over the {half} half")
        if layer not in SIGNAL_LAYERS:
            faults.append(f"port {name} is on {layer}")
    for layer, nets in design["wire_layers"].items():
        if layer not in SIGNAL_LAYERS:
            faults.append(f"{len(nets)} signal nets are routed on {layer}, such as {sorted(nets)[0]}")

    # bumps: a full checkerboard on the pitch, anchored at the die origin
    pitch = bump_pitch * units
    grid = {}
    for name, (master, x, y, _) in design["components"].items():
        if not master.startswith("BUMP_"):
            continue
        size = bump_views[master]["size"]
        centre_x, centre_y = x + size[0] * units / 2, y + size[1] * units / 2
        if centre_x % pitch != pitch / 2 or centre_y % pitch != pitch / 2:
            faults.append(f"bump {name} at ({centre_x / units:g}, {centre_y / units:g}) is off the {bump_pitch:g} um array")
            continue
        grid[(int(centre_x // pitch), int(centre_y // pitch))] = master[5:]
    if not grid:
        faults.append("no bumps on the array")
    if grid:
        columns = max(column for column, _ in grid) + 1
        rows = max(row for _, row in grid) + 1
        for column in range(columns):
            for row in range(rows):
                if (column, row) not in grid:
                    faults.append(f"no bump at column {column}, row {row}")
        for (column, row), net in grid.items():
            for neighbour in ((column + 1, row), (column, row + 1)):
                if grid.get(neighbour) == net:
                    faults.append(f"bumps at {(column, row)} and {neighbour} are both {net}")
        nets = set(grid.values())
        if nets != {"VDD", "VSS"}:
            faults.append(f"bump nets are {sorted(nets)}")
    return faults, len(slices), len(grid), len(design["pins"]), widths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, action="append", help="abstracts of the slice and the bumps")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--max-channel", type=float, default=10.0, help="widest channel between slices in um")
    args = parser.parse_args()

    views = {}
    for path in args.lef:
        views.update(read_lef(path))
    slice_view = views.get(SLICE)
    if not slice_view or not slice_view["size"] or not slice_view["pin_y"]:
        sys.exit(f"no {SLICE} with signal pins in {', '.join(args.lef)}")
    bump_views = {name: view for name, view in views.items() if name.startswith("BUMP_")}
    design = read_def(args.def_file)
    faults, slices, bumps, ports, widths = check(design, slice_view, bump_views, args.pitch, args.max_channel)
    if widths:
        print(f"channels: {len(widths)}, {min(widths):.3f} to {max(widths):.3f} um (limit {args.max_channel:g} um)")
    for fault in faults[:50]:
        print(f"FAIL {fault}")
    if len(faults) > 50:
        print(f"FAIL ... and {len(faults) - 50} more")
    print(f"{args.def_file}: {slices} slices, {bumps} bumps, {ports} ports, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
