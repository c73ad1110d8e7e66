#!/usr/bin/env python3
"""Fit the per-layer wire resistance and capacitance of the routing estimate to the extraction."""
import argparse
import itertools
import os
import re
import sys
from pathlib import Path

import numpy as np

FIT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_KEYS_WITH_VALUE = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL"}
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


def fail(message):
    sys.exit(f"wire_calibration: {message}")


def check_input(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")


def read_platform(path):
    check_input(path)
    layers, vias = {}, {}
    pattern = re.compile(r"^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?\s*$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line.startswith("set_layer_rc"):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line}")
        kind, name, resistance, capacitance = match.groups()
        if kind == "layer":
            if capacitance is None:
                fail(f"{path}:{number}: layer {name} has no capacitance")
            layers[name] = (float(resistance), float(capacitance))
        else:
            vias[name] = float(resistance)
    missing = [layer for layer in FIT_LAYERS if layer not in layers]
    if missing:
        fail(f"{path} gives no values for {' '.join(missing)}")
    return layers, vias


class Net:
    __slots__ = ("lengths", "vias", "clock", "pins", "routed")

    def __init__(self):
        self.lengths = {}
        self.vias = {}
        self.clock = False
        self.pins = 0
        self.routed = False


def via_layers(tokens):
    metals = [token for token in tokens if re.fullmatch(r"M\d+", token)]
    cuts = [token for token in tokens if re.fullmatch(r"V\d+", token)]
    metals = sorted(set(metals), key=lambda layer: int(layer[1:]))
    cuts = sorted(set(cuts))
    if len(metals) != 2 or len(cuts) != 1:
        return None
    return metals[0], cuts[0], metals[1]


def read_def(path):
    check_input(path)
    scale = None
    die = None
    via_defs = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    corners = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
                elif line.startswith("VIAS "):
                    section = "VIAS"
                elif line.startswith("NETS "):
                    if scale is None or die is None:
                        fail(f"{path} has no UNITS or DIEAREA line ahead of its NETS")
                    declared = int(line.split()[1])
                    section = "NETS"
                continue
            if line.startswith("END "):
                if statement:
                    fail(f"{path}:{number}: statement left open at the end of {section}")
                if section == "NETS":
                    section = "done"
                    break
                section = None
                continue
            tokens = line.split()
            if not tokens:
                continue
            if not statement and tokens[0] != "-":
                fail(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
            statement.extend(tokens)
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                # a via of the pad or of the supply is not expected on a signal net, which fails below
                via_defs[statement[1]] = via_layers(statement)
            else:
                try:
                    name, net = parse_net(statement, via_defs, die, path, number)
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed net statement {statement[1]}")
                key = name.replace("\\", "")
                if key in nets:
                    fail(f"{path}:{number}: net {name} appears twice once escapes are removed")
                nets[key] = net
            statement = []
    if section != "done" or not nets:
        fail(f"{path} ends before the end of its NETS section, or has no nets")
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets but holds {len(nets)}")
    return nets, scale


def default_via(name):
    # the tech LEF's fixed vias are named after the two metals they join (VIA12 to VIA89)
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match or int(match.group(2)) != int(match.group(1)) + 1:
        return None
    return f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"


def parse_net(tokens, via_defs, die, path, number):
    def bad(message):
        fail(f"{path}:{number}: net {tokens[1]}: {message}")

    net = Net()
    count = len(tokens)
    index = 2
    while index < count:
        token = tokens[index]
        if token == ";":
            break
        if token == "(":
            try:
                index = tokens.index(")", index) + 1
            except ValueError:
                bad("connection left open")
            net.pins += 1
            continue
        if token != "+" or index + 1 >= count:
            bad(f"unexpected {token}")
        key = tokens[index + 1]
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            net.routed = True
            index = parse_routing(tokens, index + 2, net, via_defs, die, bad)
        elif key in NET_KEYS_WITH_VALUE:
            if key == "USE" and tokens[index + 2] == "CLOCK":
                net.clock = True
            index += 3
        else:
            bad(f"unexpected + {key}")
    return tokens[1], net


def parse_routing(tokens, index, net, via_defs, die, bad):
    count = len(tokens)
    while True:
        layer = tokens[index]
        index += 1
        while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if tokens[index] == "TAPER" else 2
        last = None
        while True:
            token = tokens[index]
            if token == "(":
                if tokens[index + 3] == ")":
                    x, y = tokens[index + 1], tokens[index + 2]
                    index += 4
                elif tokens[index + 4] == ")":
                    x, y = tokens[index + 1], tokens[index + 2]
                    index += 5
                else:
                    bad(f"unparsed point at token {index}")
                try:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                except (TypeError, ValueError):
                    bad(f"unparsed point ( {tokens[index - 3]} {tokens[index - 2]} )")
                if not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                    bad(f"point ( {x} {y} ) lies outside the die")
                if last is not None:
                    if x != last[0] and y != last[1]:
                        bad(f"diagonal wire on {layer} to ( {x} {y} )")
                    net.lengths[layer] = net.lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
                last = (x, y)
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    bad("unparsed RECT")
                index += 7
            elif token == "VIRTUAL":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    bad("unparsed VIRTUAL")
                last = (int(tokens[index + 2]), int(tokens[index + 3]))
                index += 5
            elif token == "MASK":
                index += 2
            elif token == "NEW":
                index += 1
                break
            elif token in ("+", ";"):
                return index
            else:
                layers = via_defs.get(token) or default_via(token)
                if layers is None:
                    bad(f"unknown via {token}")
                bottom, cut, top = layers
                if layer == bottom:
                    layer = top
                elif layer == top:
                    layer = bottom
                else:
                    bad(f"via {token} placed on {layer}")
                net.vias[cut] = net.vias.get(cut, 0) + 1
                index += 1
                if index < count and tokens[index] in ORIENTS:
                    index += 1
            if index >= count:
                bad("routing runs past the end of the statement")


class Parasitics:
    __slots__ = ("total", "ground", "coupling", "resistance", "resistors")

    def __init__(self, total):
        self.total = total
        self.ground = 0.0
        self.coupling = 0.0
        self.resistance = 0.0
        self.resistors = 0


def read_spef(path):
    check_input(path)
    units = {}
    design_flow = ""
    names = {}
    nets = {}
    section = "header"
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts:
                continue
            head = parts[0]
            if section in ("CAP", "RES") and not head.startswith("*"):
                try:
                    value = float(parts[-1])
                    entry = int(head)
                except ValueError:
                    fail(f"{path}:{number}: unparsed {section} line: {line.strip()}")

                # a line cut from either list shows as a gap in its numbering
                entries += 1
                if entry != entries:
                    fail(f"{path}:{number}: net {name}: {section} entry {entry} follows {entries - 1}")
                if section == "RES" and len(parts) == 4:
                    current.resistance += value
                    current.resistors += 1
                    nodes.add(parts[1])
                    nodes.add(parts[2])
                elif section == "CAP" and len(parts) == 3:
                    current.ground += value
                elif section == "CAP" and len(parts) == 4:
                    current.coupling += value
                else:
                    fail(f"{path}:{number}: unparsed {section} line: {line.strip()}")
                continue
            if head == "*D_NET":
                if current is not None:
                    fail(f"{path}:{number}: *D_NET before the *END of the net above")
                if len(parts) != 3:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                name = names.get(parts[1], parts[1]).replace("\\", "")
                if name in nets:
                    fail(f"{path}:{number}: net {name} appears twice")
                try:
                    current = nets[name] = Parasitics(float(parts[2]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                section = "net"
                pins = set()
                nodes = set()
            elif head in ("*CONN", "*CAP", "*RES") and current is not None and len(parts) == 1:
                section = head[1:]
                entries = 0
            elif head == "*END" and current is not None:
                # a net without wires has no resistors, but a wired net must reach every pin
                unreached = pins - nodes
                if current.resistors and unreached:
                    fail(f"{path}:{number}: net {name}: no resistor reaches {' '.join(sorted(unreached))}")
                current = None
                section = "nets"
            elif section == "CONN" and head in ("*I", "*P") and len(parts) >= 3:
                pins.add(parts[1])
            elif section in ("header", "NAME_MAP", "PORTS") and current is None:
                if head == "*NAME_MAP":
                    section = "NAME_MAP"
                elif head == "*PORTS":
                    section = "PORTS"
                elif section == "NAME_MAP" and len(parts) == 2 and re.fullmatch(r"\*\d+", head):
                    names[head] = parts[1]
                elif section == "PORTS" and len(parts) >= 2 and not head.startswith("*"):
                    pass
                elif section == "header" and head in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*L_UNIT") and len(parts) == 3:
                    units[head] = (float(parts[1]), parts[2].upper())
                elif section == "header" and head == "*DESIGN_FLOW":
                    design_flow = line
                elif section == "header" and head in ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM",
                                                      "*VERSION", "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                    pass
                else:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
            else:
                fail(f"{path}:{number}: unparsed line in {section}: {line.strip()}")
    if current is not None:
        fail(f"{path}: the last net has no *END")
    if not nets:
        fail(f"{path} holds no *D_NET")
    if "*C_UNIT" not in units or "*R_UNIT" not in units:
        fail(f"{path} gives no *C_UNIT or *R_UNIT")
    cap_value, cap_unit = units["*C_UNIT"]
    res_value, res_unit = units["*R_UNIT"]
    if cap_unit not in CAP_UNITS or res_unit not in RES_UNITS:
        fail(f"{path}: units {cap_unit} and {res_unit} are not handled")

    # Pin capacitance would need the cells' values to take off, which this fit does not read.
    if '"PIN_CAP NONE"' not in design_flow:
        fail(f"{path} does not declare PIN_CAP NONE, so its totals may hold pin capacitance")
    to_femtofarad = cap_value * CAP_UNITS[cap_unit]
    to_kiloohm = res_value * RES_UNITS[res_unit]
    for parasitics in nets.values():
        parasitics.total *= to_femtofarad
        parasitics.ground *= to_femtofarad
        parasitics.coupling *= to_femtofarad
        parasitics.resistance *= to_kiloohm
    return nets, f"{cap_value:g} {cap_unit}", f"{res_value:g} {res_unit}"


def match_nets(wires, parasitics):
    for name, extracted in parasitics.items():
        net = wires.get(name)
        if net is None:
            fail(f"net {name} of the SPEF is not in the DEF")
        if extracted.resistors and not net.routed:
            fail(f"net {name} has resistors in the SPEF but no wires in the DEF")
        if net.routed and not extracted.resistors:
            fail(f"net {name} has wires in the DEF but no resistors in the SPEF")

    # Nets with a single connection are left unrouted and are either not extracted or extracted
    # without resistors. Any other net missing from the SPEF is an error.
    unrouted = 0
    for name, net in wires.items():
        if net.routed:
            if name not in parasitics:
                fail(f"routed net {name} of the DEF is not in the SPEF")
            continue
        if net.pins > 1:
            fail(f"net {name} has {net.pins} connections in the DEF but no wires")
        unrouted += 1
    return unrouted


def solve_nonnegative(matrix, target):
    # With six unknowns every set of free layers is solved outright, and the best non-negative
    # solution is the exact least-squares optimum under the bound.
    gram = matrix.T @ matrix
    moment = matrix.T @ target
    best, best_cost = np.zeros(matrix.shape[1]), 0.0
    for size in range(1, matrix.shape[1] + 1):
        for free in itertools.combinations(range(matrix.shape[1]), size):
            free = list(free)
            try:
                values = np.linalg.solve(gram[np.ix_(free, free)], moment[free])
            except np.linalg.LinAlgError:
                continue
            if (values < 0).any():
                continue
            solution = np.zeros(matrix.shape[1])
            solution[free] = values
            cost = solution @ gram @ solution - 2 * solution @ moment
            if cost < best_cost:
                best, best_cost = solution, cost
    return best


class Sample:
    def __init__(self, names, lengths, fixed_resistance, fixed_capacitance, resistance, capacitance):
        self.names = names
        self.lengths = lengths
        self.fixed_resistance = fixed_resistance
        self.fixed_capacitance = fixed_capacitance
        self.resistance = resistance
        self.capacitance = capacitance

    def total_length(self):
        return self.lengths.sum(axis=1)

    def subset(self, mask):
        names = [name for name, keep in zip(self.names, mask) if keep]
        return Sample(names, self.lengths[mask], self.fixed_resistance[mask], self.fixed_capacitance[mask],
                      self.resistance[mask], self.capacitance[mask])

    def estimates(self, resistance, capacitance):
        return (self.lengths @ resistance + self.fixed_resistance,
                self.lengths @ capacitance + self.fixed_capacitance)


def measure(names, wires, parasitics, platform_layers, platform_vias, scale):
    lengths = np.zeros((len(names), len(FIT_LAYERS)))
    fixed_resistance = np.zeros(len(names))
    fixed_capacitance = np.zeros(len(names))
    for row, name in enumerate(names):
        net = wires[name]
        for layer, length in net.lengths.items():
            microns = length / scale
            if layer in FIT_LAYERS:
                lengths[row, FIT_LAYERS.index(layer)] = microns
                continue

            # wires off the fitted layers keep the platform's values
            if layer not in platform_layers:
                fail(f"net {name} has wires on {layer}, for which the platform gives no values")
            fixed_resistance[row] += microns * platform_layers[layer][0]
            fixed_capacitance[row] += microns * platform_layers[layer][1]
        for cut, count in net.vias.items():
            if cut not in platform_vias:
                fail(f"net {name} has vias on {cut}, for which the platform gives no resistance")
            fixed_resistance[row] += count * platform_vias[cut]

    resistance = np.array([parasitics[name].resistance for name in names])
    capacitance = np.array([parasitics[name].total for name in names])
    empty = [name for name, r, c in zip(names, resistance, capacitance) if r <= 0 or c <= 0]
    if empty:
        fail(f"{len(empty)} routed nets have no extracted resistance or capacitance, the first {empty[0]}")
    return Sample(names, lengths, fixed_resistance, fixed_capacitance, resistance, capacitance)


def fit(sample, min_microns, label, strict):
    # Each residual is divided by the square root of the net's length, as for an error whose
    # variance grows with length, so that a net counts in proportion to its length.
    weight = 1 / np.sqrt(sample.total_length())
    microns = sample.lengths.sum(axis=0)
    nets = (sample.lengths > 0).sum(axis=0)
    thin = [f"{layer} ({microns[index]:.0f} um)" for index, layer in enumerate(FIT_LAYERS)
            if microns[index] < min_microns]
    if thin:
        message = f"{label}: too few microns to fit {', '.join(thin)}, below {min_microns:g} um"
        if strict:
            fail(message)
        print(f"note: {message}, so no {label} fit")
        return None
    matrix = sample.lengths * weight[:, None]
    resistance = solve_nonnegative(matrix, (sample.resistance - sample.fixed_resistance) * weight)
    capacitance = solve_nonnegative(matrix, (sample.capacitance - sample.fixed_capacitance) * weight)
    for values, quantity in ((resistance, "resistance"), (capacitance, "capacitance")):
        zero = [layer for layer, value in zip(FIT_LAYERS, values) if value <= 0]
        if zero:
            message = f"{label}: fitted {quantity} of {' '.join(zero)} is not positive"
            if strict:
                fail(message)
            print(f"note: {message}, so no {label} fit")
            return None
    return resistance, capacitance, nets, microns


def print_layers(title, platform_layers, result):
    resistance, capacitance, nets, microns = result
    print(title)
    print(f"{'layer':<6}{'R platform':>12}{'R fitted':>12}{'ratio':>7}{'C platform':>12}{'C fitted':>12}{'ratio':>7}"
          f"{'nets':>8}{'microns':>11}")
    for index, layer in enumerate(FIT_LAYERS):
        base_r, base_c = platform_layers[layer]
        print(f"{layer:<6}{base_r:>12.5E}{resistance[index]:>12.5E}{resistance[index] / base_r:>7.3f}"
              f"{base_c:>12.5E}{capacitance[index]:>12.5E}{capacitance[index] / base_c:>7.3f}"
              f"{nets[index]:>8d}{microns[index]:>11.0f}")
    print("R in kohm/um, C in fF/um")


def spread(estimate, extracted):
    error = estimate / extracted - 1
    magnitude = np.abs(error)
    return np.median(error), np.percentile(error, 5), np.median(magnitude), np.percentile(magnitude, 95)


def print_quality(groups, platform, fitted):
    # the 5th percentile of the signed error is the underestimate that a slew margin must cover
    print("error of the estimate against extraction, e = estimate/extracted - 1")
    columns = "".join(f"{quantity + ' ' + statistic:>11}" for quantity in ("C", "R")
                      for statistic in ("median", "p5", "|e| med", "|e| p95"))
    print(f"{'nets':<18}{'count':>7}{'values':>10}{columns}")
    for label, sample in groups:
        for name, (resistance, capacitance) in (("platform", platform), ("fitted", fitted)):
            estimate_r, estimate_c = sample.estimates(resistance, capacitance)
            values = spread(estimate_c, sample.capacitance) + spread(estimate_r, sample.resistance)
            cells = [f"{value:>+11.3f}" if index % 4 < 2 else f"{value:>11.3f}" for index, value in enumerate(values)]
            print(f"{label:<18}{len(sample.names):>7d}{name:>10}" + "".join(cells))


def shown(path):
    relative = os.path.relpath(os.path.abspath(path))
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="SPEF extracted from the same database")
    parser.add_argument("--platform-rc", help="the platform's setRC.tcl, by default from FLOW_HOME")
    parser.add_argument("--out", required=True, help="Tcl file of the fitted set_layer_rc lines")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net fitted, in um")
    parser.add_argument("--min-microns", type=float, default=1000.0, help="least wire a layer needs to be fitted")
    args = parser.parse_args()

    platform_rc = args.platform_rc
    if platform_rc is None:
        if "FLOW_HOME" not in os.environ:
            fail("no --platform-rc given and FLOW_HOME is not set")
        platform_rc = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "setRC.tcl")
    platform_layers, platform_vias = read_platform(platform_rc)

    wires, scale = read_def(args.def_file)
    parasitics, cap_unit, res_unit = read_spef(args.spef)
    unrouted = match_nets(wires, parasitics)

    # the SPEF totals hold ground and coupling capacitance, with no pin capacitance
    worst = max(abs(net.total - net.ground - net.coupling) for net in parasitics.values())
    print(f"DEF: {len(wires)} nets, {len(wires) - unrouted} routed, {unrouted} unrouted with one connection")
    print(f"SPEF: {len(parasitics)} nets, units {cap_unit} and {res_unit}, PIN_CAP NONE, "
          f"totals within {worst:.2g} fF of ground plus coupling")

    routed = sorted(name for name, net in wires.items() if net.routed)
    everything = measure(routed, wires, parasitics, platform_layers, platform_vias, scale)
    clock = np.array([wires[name].clock for name in routed])
    long = everything.total_length() >= args.min_length
    signal_long = everything.subset(~clock & long)
    clock_long = everything.subset(clock & long)
    print(f"fitted: {len(signal_long.names)} signal nets of at least {args.min_length:g} um")
    print(f"skipped: {unrouted} unrouted, {int((~clock & ~long).sum())} signal nets shorter than "
          f"{args.min_length:g} um, {int(clock.sum())} clock nets (fitted apart, not written)")
    if not signal_long.names:
        fail("no signal nets to fit")

    result = fit(signal_long, args.min_microns, "signal", strict=True)
    print()
    print_layers(f"signal nets of at least {args.min_length:g} um, vias at the platform's resistance",
                 platform_layers, result)

    # clock nets take their own routing rules, so they are fitted apart and only reported
    clock_result = None
    if clock_long.names:
        clock_result = fit(clock_long, args.min_microns, "clock", strict=False)
    if clock_result:
        print()
        print_layers(f"clock nets of at least {args.min_length:g} um, for comparison", platform_layers, clock_result)

    platform = (np.array([platform_layers[layer][0] for layer in FIT_LAYERS]),
                np.array([platform_layers[layer][1] for layer in FIT_LAYERS]))
    fitted = (result[0], result[1])
    groups = [(f"signal >= {args.min_length:g} um", signal_long),
              (f"signal < {args.min_length:g} um", everything.subset(~clock & ~long)),
              ("clock, all", everything.subset(clock))]
    groups = [(label, sample) for label, sample in groups if sample.names]
    print()
    print_quality(groups, platform, fitted)

    script = shown(__file__)
    lines = [f"# generated by {script} from {shown(args.def_file)} and {shown(args.spef)}"]
    for index, layer in enumerate(FIT_LAYERS):
        lines.append(f"set_layer_rc -layer {layer} -resistance {fitted[0][index]:.5E} -capacitance {fitted[1][index]:.5E}")
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print()
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
