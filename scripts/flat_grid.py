#!/usr/bin/env python3
"""Merge gsu_top and its hardened slices into one layout of the supply grid for a flat drop analysis.

Each slice instance takes the slice's cells and VDD and VSS wiring under its own name, moved by its
placement. Signal nets, fill, taps and bumps are left out.
"""
import argparse
import csv
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

NETS = ("VDD", "VSS")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
MIRRORS = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}
ORIENTS = {mirror: orient for orient, mirror in MIRRORS.items()}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}


def fail(message):
    sys.exit(f"flat_grid: {message}")


def statements(stream, end):
    """Yield the statements of one DEF section up to its END line, each as a list of words."""
    words = []
    for line in stream:
        if not words and line.startswith(end):
            return
        words += line.split()
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
    fail(f"no {end}")


def skip(stream, end):
    for line in stream:
        if line.startswith(end):
            return
    fail(f"no {end}")


def read_lef(paths):
    macros = {}
    vias = {}
    for path in paths:
        name = None
        kind = None
        layer = None
        with open(path) as stream:
            for line in stream:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if kind is None and words[0] == "PROPERTYDEFINITIONS":
                    kind, name = words[0], words[0]
                elif kind is None and words[0] in ("MACRO", "VIA") and len(words) > 1:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        macros[name] = {"class": "", "size": (0.0, 0.0)}
                    else:
                        vias[name] = []
                elif kind and words[:2] == ["END", name]:
                    kind = None
                elif kind == "MACRO" and words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(words[1:])
                elif kind == "MACRO" and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif kind == "VIA" and words[0] == "LAYER":
                    layer = words[1]
                elif kind == "VIA" and words[0] == "RECT":
                    vias[name].append((layer, *map(float, words[1:5])))
    return macros, vias


def is_physical(macro):
    return macro["class"] in PHYSICAL_CLASSES or macro["class"].startswith(("COVER", "ENDCAP"))


class Def:
    """The parts of a DEF that the grid needs: header, vias, components and supply wiring."""

    def __init__(self, path, keep_components):
        self.path = path
        self.header = []
        self.units = None
        self.die = None
        self.vias = {}
        self.components = []
        self.wires = {net: [] for net in NETS}
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                    self.header.append(line.rstrip())
                    if key == "UNITS":
                        self.units = int(words[3])
                    if key == "DIEAREA":
                        self.die = [int(word) for word in words if word.lstrip("-").isdigit()]
                elif key == "VIAS":
                    for via in statements(stream, "END VIAS"):
                        self.vias[via[1]] = via[2:]
                elif key == "COMPONENTS":
                    for component in statements(stream, "END COMPONENTS"):
                        if keep_components(component[2]):
                            self.components.append(component_place(component))
                elif key == "SPECIALNETS":
                    for net in statements(stream, "END SPECIALNETS"):
                        if net[1] in self.wires:
                            self.wires[net[1]] = split_wires(net)
                elif key in ("PINS", "NETS", "BLOCKAGES", "GROUPS", "REGIONS", "NONDEFAULTRULES"):
                    skip(stream, f"END {key}")
        if self.units is None or self.die is None:
            fail(f"{path} has no UNITS or DIEAREA")


def component_place(words):
    name, master = words[1], words[2]
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            return name, master, word, x, y, orient
    return name, master, None, 0, 0, "N"


def split_wires(words):
    """The routing statements of a special net, each from its layer name on."""
    wires = []
    wire = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER"):
            wire = []
            wires.append(wire)
            index += 2
            continue
        if word == "NEW" and wire is not None:
            wire = []
            wires.append(wire)
        elif word == "+" and words[index + 1] not in WIRE_OPTIONS:
            if words[index + 1] in ("RECT", "POLYGON", "VIA", "SHIELD"):
                fail(f"special net {words[1]} has a {words[index + 1]} statement, which is not handled")
            wire = None
        elif wire is not None:
            wire.append(word)
        index += 1
    return wires


class Placement:
    """Moves slice coordinates into the top by an instance's location and mirror."""

    def __init__(self, x, y, orient, width, height):
        if orient not in MIRRORS:
            fail(f"slice orientation {orient} turns the grid's directions; only N, S, FN and FS are handled")
        self.x, self.y = x, y
        self.mirror = MIRRORS[orient]
        self.orient = orient
        self.width, self.height = width, height

    def point(self, x, y):
        mirror_x, mirror_y = self.mirror
        return (self.x + (x if mirror_x > 0 else self.width - x),
                self.y + (y if mirror_y > 0 else self.height - y))

    def cell(self, x, y, width, height, orient):
        if orient not in MIRRORS:
            fail(f"cell orientation {orient} is not handled")
        corner_a = self.point(x, y)
        corner_b = self.point(x + width, y + height)
        mirror = tuple(a * b for a, b in zip(self.mirror, MIRRORS[orient]))
        return min(corner_a[0], corner_b[0]), min(corner_a[1], corner_b[1]), ORIENTS[mirror]


def via_rects(body, units, lef_rects):
    """A via's shapes as a sorted tuple, or None when the via is made by a rule."""
    if body is None:
        return tuple(sorted((layer, *(round(value * units) for value in box)) for layer, *box in lef_rects))
    if "VIARULE" in body:
        return None
    rects = []
    index = 0
    while index < len(body):
        if body[index] == "RECT":
            layer = body[index + 1]
            numbers = [int(word) for word in body[index + 2:index + 10] if word not in ("(", ")")]
            rects.append((layer, *numbers[:4]))
            index += 10
        else:
            index += 1
    return tuple(sorted(rects))


def mirrored(rects, mirror):
    mirror_x, mirror_y = mirror
    out = []
    for layer, x0, y0, x1, y1 in rects:
        xs = sorted((x0 * mirror_x, x1 * mirror_x))
        ys = sorted((y0 * mirror_y, y1 * mirror_y))
        out.append((layer, xs[0], ys[0], xs[1], ys[1]))
    return tuple(sorted(out))


class SliceVias:
    """Names under which the slice's vias appear in the merged layout, per mirror."""

    def __init__(self, slice_def, lef_vias, prefix):
        self.slice_def = slice_def
        self.lef_vias = lef_vias
        self.prefix = prefix
        self.definitions = {}
        self.names = {}
        for name, body in slice_def.vias.items():
            self.definitions[prefix + name] = body

    def name(self, via, mirror):
        key = (via, mirror)
        if key in self.names:
            return self.names[key]
        body = self.slice_def.vias.get(via)
        if body is None and via not in self.lef_vias:
            fail(f"via {via} of {self.slice_def.path} is defined in neither the DEF nor a LEF")
        rects = via_rects(body, self.slice_def.units, self.lef_vias.get(via, []))
        base = self.prefix + via if body is not None else via
        if mirror == (1, 1):
            name = base
        elif rects is None:
            if any(word in body for word in ("ORIGIN", "OFFSET", "PATTERN")):
                fail(f"rule via {via} is not symmetric and cannot be mirrored")
            name = base
        elif mirrored(rects, mirror) == rects:
            name = base
        else:
            name = f"{base}_{ORIENTS[mirror]}"
            shapes = []
            for layer, x0, y0, x1, y1 in mirrored(rects, mirror):
                shapes += ["+", "RECT", layer, "(", str(x0), str(y0), ")", "(", str(x1), str(y1), ")"]
            self.definitions[name] = shapes
        self.names[key] = name
        return name


def via_layers(name, def_vias, lef_vias):
    body = def_vias.get(name)
    if body is None:
        return {rect[0] for rect in lef_vias.get(name, [])}
    if "LAYERS" in body:
        index = body.index("LAYERS")
        return set(body[index + 1:index + 4])
    return {body[index + 1] for index, word in enumerate(body) if word == "RECT"}


def move_wire(wire, placement, vias):
    """A routing statement in top coordinates; '*' stays valid, since mirroring maps each axis alone."""
    out = []
    index = 0
    while index < len(wire):
        word = wire[index]
        if word == "(":
            close = wire.index(")", index)
            inner = wire[index + 1:close]
            x = inner[0] if inner[0] == "*" else int(inner[0])
            y = inner[1] if inner[1] == "*" else int(inner[1])
            moved_x, moved_y = placement.point(0 if x == "*" else x, 0 if y == "*" else y)
            out += ["(", "*" if x == "*" else str(moved_x), "*" if y == "*" else str(moved_y), *inner[2:], ")"]
            index = close + 1
            continue
        if word == "+" and index + 1 < len(wire) and wire[index + 1] in WIRE_OPTIONS:
            out += wire[index:index + 3]
            index += 3
            continue
        if word == "DO":
            fail("via arrays (DO ... BY ... STEP) in special wiring are not handled")
        if index >= 2 and out and out[-1] == ")":
            word = vias.name(word, placement.mirror)
        out.append(word)
        index += 1
    return out


def read_power(path):
    table = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            table[row["instance"]] = float(row["total_w"])
    if not table:
        fail(f"power table {path} is empty")
    return table


def bare(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and memory LEFs")
    parser.add_argument("--master", default="gsu_slice")
    parser.add_argument("--instances", required=True, nargs="+", help="slice instances that must all be present")
    parser.add_argument("--slice-power", required=True, help="power/instances.tsv of the slice's sign-off")
    parser.add_argument("--slice-limits", help="slice limits with the memories' added power ([power] macro_mw)")
    parser.add_argument("--top-power", help="power/instances.tsv of the top's sign-off")
    parser.add_argument("--top-mw", type=float, help="assumed power of the top's own logic, spread by cell area")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--bumps", required=True, help="feed points as sign-off takes them")
    parser.add_argument("--pad-layer", default="Pad")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--source-size", type=float, default=1.6, help="side of each feed square, um")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    if bool(args.top_power) == (args.top_mw is not None):
        fail("give exactly one of --top-power and --top-mw")
    for path in [args.top_def, args.slice_def, args.slice_lef, args.slice_power, args.bumps, *args.lef,
                 *([args.top_power] if args.top_power else []), *([args.slice_limits] if args.slice_limits else [])]:
        if not Path(path).is_file():
            fail(f"missing input {path}")
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    macros, lef_vias = read_lef([*args.lef, args.slice_lef])
    if args.master not in macros:
        fail(f"no LEF macro {args.master}")
    unknown = set()

    def keep(master):
        if master not in macros:
            unknown.add(master)
            return True
        return master == args.master or not is_physical(macros[master])

    # layouts
    top = Def(args.top_def, keep)
    slice_def = Def(args.slice_def, keep)
    if unknown:
        fail(f"no LEF for {len(unknown)} masters, such as {sorted(unknown)[0]}")
    units = top.units
    if slice_def.units != units:
        fail(f"units differ: top {units}, slice {slice_def.units}")
    slice_width, slice_height = (round(value * units) for value in macros[args.master]["size"])
    if slice_def.die[2:4] != [slice_width, slice_height] or slice_def.die[:2] != [0, 0]:
        fail(f"slice die {slice_def.die} differs from the LEF size {slice_width} x {slice_height}")

    # slice instances
    wanted = args.instances
    placed = {name: (status, x, y, orient) for name, master, status, x, y, orient in top.components
              if master == args.master}
    missing = [name for name in wanted if name not in placed]
    if missing:
        fail(f"slice instances missing from {args.top_def}: {' '.join(missing)}")
    extra = sorted(set(placed) - set(wanted))
    if extra:
        fail(f"slice instances not listed: {' '.join(extra)}")
    if any(placed[name][0] is None for name in wanted):
        fail("a slice instance is not placed")
    for net in NETS:
        if not slice_def.wires[net]:
            fail(f"no {net} wiring in {args.slice_def}")
        if not top.wires[net]:
            fail(f"no {net} wiring in {args.top_def}")

    # slice power, each memory with its added figure
    slice_table = read_power(args.slice_power)
    added_mw = {}
    if args.slice_limits:
        with open(args.slice_limits, "rb") as stream:
            added_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    slice_watts = {}
    for name, master, *_ in slice_def.components:
        key = bare(name)
        if key not in slice_table:
            fail(f"slice cell {key} ({master}) has no row in {args.slice_power}")
        slice_watts[name] = slice_table[key] + added_mw.get(master, 0.0) * 1e-3
    known = {bare(name) for name, *_ in slice_def.components}
    stale = [name for name, watts in slice_table.items() if watts > 0 and name not in known]
    if stale:
        fail(f"{len(stale)} powered cells of {args.slice_power} are not in {args.slice_def}, such as {stale[0]}")
    unpowered = [name for name, watts in slice_watts.items() if watts <= 0]
    if unpowered:
        fail(f"{len(unpowered)} slice cells get no power, such as {bare(unpowered[0])}")

    # top power, from its table or spread by area
    top_cells = [component for component in top.components if component[1] != args.master]
    unplaced = [name for name, master, status, *_ in top_cells if status is None]
    if unplaced:
        fail(f"{len(unplaced)} top cells are not placed, such as {bare(unplaced[0])}")
    if args.top_power:
        top_table = read_power(args.top_power)
        top_watts = {}
        for name, master, *_ in top_cells:
            if bare(name) not in top_table:
                fail(f"top cell {bare(name)} ({master}) has no row in {args.top_power}")
            top_watts[name] = top_table[bare(name)]
        known = {bare(name) for name, *_ in top.components}
        stale = [name for name, watts in top_table.items() if watts > 0 and name not in known]
        if stale:
            fail(f"{len(stale)} powered cells of {args.top_power} are not in {args.top_def}, such as {stale[0]}")
        top_source = f"table {args.top_power}"
    else:
        area = {name: macros[master]["size"][0] * macros[master]["size"][1] for name, master, *_ in top_cells}
        total = sum(area.values())
        if total <= 0:
            fail("the top has no logic cells to spread its power over")
        top_watts = {name: args.top_mw * 1e-3 * share / total for name, share in area.items()}
        top_source = f"assumed {args.top_mw:g} mW spread by cell area"
    unpowered = [name for name, watts in top_watts.items() if watts <= 0]
    if unpowered:
        fail(f"{len(unpowered)} top cells get no power, such as {bare(unpowered[0])}")

    # feed points
    with open(args.bumps, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            fail(f"no feed points of {net} in {args.bumps}")

    # merged layout
    vias = SliceVias(slice_def, lef_vias, args.master + "_")
    components = []
    powers = []
    regions = []
    for name, master, status, x, y, orient in top_cells:
        components.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
        powers.append((name, "top", top_watts[name] * args.scale))
        if macros[master]["class"].startswith("BLOCK"):
            width, height = (round(value * units) for value in macros[master]["size"])
            if orient not in MIRRORS:
                width, height = height, width
            regions.append(("macro", name, x, y, x + width, y + height))

    # the bumps stay out, and with them the vias up to their pads: sign-off feeds each net at points
    # on the M9 straps, so the sources go there
    def to_pad(wire):
        return len(wire) > 2 and wire[-2] == ")" and args.pad_layer in via_layers(wire[-1], top.vias, lef_vias)

    wires = {net: [wire for wire in top.wires[net] if not to_pad(wire)] for net in NETS}
    for instance in wanted:
        _, x, y, orient = placed[instance]
        placement = Placement(x, y, orient, slice_width, slice_height)
        regions.append(("slice", instance, x, y, x + slice_width, y + slice_height))
        for name, master, status, cell_x, cell_y, cell_orient in slice_def.components:
            width, height = (round(value * units) for value in macros[master]["size"])
            new_x, new_y, new_orient = placement.cell(cell_x, cell_y, width, height, cell_orient)
            components.append(f"    - {instance}/{name} {master} + FIXED ( {new_x} {new_y} ) {new_orient} ;")
            if macros[master]["class"].startswith("BLOCK"):
                regions.append(("macro", f"{instance}/{name}", new_x, new_y, new_x + width, new_y + height))
            powers.append((f"{instance}/{name}", instance, slice_watts[name] * args.scale))
        for net in NETS:
            wires[net] += [move_wire(wire, placement, vias) for wire in slice_def.wires[net]]

    lines = [*top.header]
    definitions = {**top.vias}
    for name, body in vias.definitions.items():
        if name in definitions:
            fail(f"via name {name} is taken in the top")
        definitions[name] = body
    lines.append(f"VIAS {len(definitions)} ;")
    lines += [f"    - {name} {' '.join(body)} ;" for name, body in definitions.items()]
    lines.append("END VIAS")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components
    lines.append("END COMPONENTS")
    lines.append(f"SPECIALNETS {len(NETS)} ;")
    for net in NETS:
        use = "POWER" if net == "VDD" else "GROUND"
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        for index, wire in enumerate(wires[net]):
            lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {' '.join(wire)}")
        lines.append("    ;")
    lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    with open(out / "flat.def", "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(out / "power.tsv", "w") as stream:
        stream.write("instance\tgroup\twatts\n")
        stream.writelines(f"{name}\t{group}\t{watts:.6e}\n" for name, group, watts in powers)

    with open(out / "regions.tsv", "w") as stream:
        stream.write("kind\tname\tx0\ty0\tx1\ty1\n")
        for kind, name, *box in [("die", "die", *top.die), *regions]:
            stream.write("\t".join([kind, name, *(f"{value / units:.3f}" for value in box)]) + "\n")

    for net in NETS:
        volts = args.supply if net == "VDD" else 0.0
        with open(out / f"{net}.vsrc", "w") as stream:
            stream.writelines(f"{x:.3f}, {y:.3f}, {args.source_size}, {volts}\n" for _, x, y in sources[net])

    # summary
    totals = defaultdict(lambda: [0, 0.0])
    for _, group, watts in powers:
        totals[group][0] += 1
        totals[group][1] += watts
    print(f"flat_grid: top power from {top_source}, slices from {args.slice_power}, all times {args.scale:g}")
    if added_mw:
        print("flat_grid: added to each memory: " + ", ".join(f"{master} {mw:g} mW" for master, mw in added_mw.items()))
    for group, (count, watts) in totals.items():
        print(f"flat_grid: {group:10s} {count:7d} cells {watts * 1e3:8.2f} mW")
    grand = sum(watts for _, _, watts in powers)
    print(f"flat_grid: total {len(powers)} cells {grand * 1e3:.2f} mW, "
          f"{sum(len(wires[net]) for net in NETS)} supply wires, "
          + ", ".join(f"{net} {len(sources[net])} feed points" for net in NETS))


if __name__ == "__main__":
    main()
