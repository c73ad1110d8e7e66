#!/usr/bin/env python3
"""Tables of the integration notes, read from the built layouts, the constraints and the sign-off reports."""
import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

COMMAND = "make integration-tables"
MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CLOCKS = ("clk", "hclk")
RAILS = ("VDD", "VSS")
EDGES = {"N": "north", "S": "south", "W": "west", "E": "east"}
LEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# every port of the DEF falls into exactly one of these
GROUPS = [
    ("``m0_axi_*``", ["m0_axi_*"]),
    ("``m1_axi_*``", ["m1_axi_*"]),
    ("``ahb_*``, ``hclk``, ``hresetn``", ["ahb_*", "hclk", "hresetn"]),
    ("``s_seed_*``", ["s_seed_*"]),
    ("``m_edge_*``", ["m_edge_*"]),
    ("``m_feat_*``", ["m_feat_*"]),
    ("``clk``", ["clk"]),
    ("``rst_n``", ["rst_n"]),
    ("``ring_in``, ``ring_out``", ["ring_in", "ring_out"]),
    ("``scan_*``", ["scan_*"]),
    ("``test_mode``", ["test_mode"]),
]


def fail(message):
    sys.exit(f"integration_tables: {message}")


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def base_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def literal_match(name, pattern):
    # only * and ? are wildcards; brackets are bus bits
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def compress(ports):
    """Port bits as bus ranges, e.g. scan_in[0:78]."""
    buses = {}
    for port in ports:
        bit = re.fullmatch(r"(.*)\[(\d+)\]", port)
        name, index = (bit.group(1), int(bit.group(2))) if bit else (port, None)
        buses.setdefault(name, []).append(index)
    parts = []
    for name in sorted(buses):
        indices = buses[name]
        if indices == [None]:
            parts.append(f"``{name}``")
            continue
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        spans = ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in runs)
        parts.append(f"``{name}[{spans}]``")
    return ", ".join(parts)


def line_ranges(lines):
    spans = []
    for low, high in sorted(set(lines)):
        if spans and low <= spans[-1][1] + 1:
            spans[-1][1] = max(high, spans[-1][1])
        else:
            spans.append([low, high])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in spans)


# layout

def read_def(path):
    """Die, signal pins, slice instances and bump cells of the top's DEF, in um."""
    layout = {"pins": {}, "slices": {}, "bumps": {}}
    section = None
    statement = ""
    done = set()
    scale = None
    component = re.compile(r"^\s*- (\S+) (gsu_slice|BUMP_VDD|BUMP_VSS) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+) ;$")
    with open(need(path)) as stream:
        for line_number, line in enumerate(stream, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                box = re.fullmatch(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;\n", line)
                if not box:
                    fail(f"{path}:{line_number}: unparsed die area: {line.strip()}")
                layout["die"] = (int(box.group(1)), int(box.group(2)))
            elif line.startswith(("COMPONENTS ", "PINS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                if section and line.split()[1] == section:
                    done.add(section)
                    section = None
                    if done == {"COMPONENTS", "PINS"}:
                        break
            elif section == "COMPONENTS":
                if " gsu_slice " in line or " BUMP_V" in line:
                    match = component.match(line)
                    if not match:
                        fail(f"{path}:{line_number}: unparsed component: {line.strip()}")
                    name, master, x, y, orient = match.groups()
                    kind = "slices" if master == "gsu_slice" else "bumps"
                    layout[kind][name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                statement += line
                if line.rstrip().endswith(";"):
                    read_pin(statement, path, line_number, layout["pins"])
                    statement = ""
    if scale is None or "die" not in layout:
        fail(f"{path}: no UNITS or DIEAREA")
    if done != {"COMPONENTS", "PINS"}:
        fail(f"{path}: the COMPONENTS or PINS section is missing or unterminated")
    layout["scale"] = scale
    return layout


def read_pin(statement, path, line, pins):
    text = " ".join(statement.split())
    head = re.match(r"- (\S+) \+ NET (\S+) \+ DIRECTION (INPUT|OUTPUT|INOUT) \+ USE (\S+) ", text)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if not head or len(shapes) != 1 or len(places) != 1:
        fail(f"{path}:{line}: unparsed pin: {text[:160]}")
    name, _, direction, use = head.groups()
    layer, *corners = shapes[0]
    x, y, orient = int(places[0][0]), int(places[0][1]), places[0][2]
    if orient != "N":
        fail(f"{path}:{line}: pin {name} has orientation {orient}, only N is read")
    x0, y0, x1, y1 = (int(value) for value in corners)
    pins[name] = {"direction": direction, "use": use, "layer": layer,
                  "box": (x + x0, y + y0, x + x1, y + y1), "centre": (x + (x0 + x1) / 2, y + (y0 + y1) / 2)}


def pin_edge(pin, die):
    x0, y0, x1, y1 = pin["box"]
    touches = [edge for edge, hit in (("W", x0 <= 0), ("E", x1 >= die[0]), ("S", y0 <= 0), ("N", y1 >= die[1])) if hit]
    if len(touches) != 1:
        return None
    return touches[0]


def lef_size(path, macro):
    text = need(path).read_text()
    start = text.find(f"MACRO {macro}\n")
    size = re.compile(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;").search(text, start) if start >= 0 else None
    if not size:
        fail(f"{path}: no SIZE of MACRO {macro}")
    return float(size.group(1)), float(size.group(2)), text, start


def lef_obstructions(text, start, path, macro):
    """Layers of the macro's OBS and whether each covers the whole outline."""
    begin = text.find("\n  OBS\n", start)
    end = text.find(f"\nEND {macro}", start)
    if begin < 0 or begin > end:
        fail(f"{path}: MACRO {macro} has no OBS")
    layers = {}
    layer = None
    for line in text[begin + 7:end].splitlines():
        words = line.split()
        if words == ["END"]:
            break
        if len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
            layer = words[1]
            layers.setdefault(layer, [])
        elif len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer:
            layers[layer].append(tuple(number(word, path) for word in words[1:5]))
        else:
            fail(f"{path}: unparsed line in the OBS of {macro}: {line.strip()}")
    return layers


# constraints

class Constraints:
    """Runs an SDC in a Tcl interpreter whose timing commands only record what they are given."""

    IGNORED = ("set_clock_uncertainty", "set_timing_derate")

    def __init__(self, path, ports):
        try:
            import tkinter
        except ImportError:
            fail("python3 has no tkinter, which runs the SDC")
        self.path = path
        self.ports = ports
        self.clocks = {}
        self.records = {port: {"extras": []} for port in ports}
        self.line = None
        self.tcl = tkinter.Tcl()
        commands = {
            "get_ports": self.get_ports, "all_inputs": self.all_inputs, "all_outputs": self.all_outputs,
            "get_clocks": self.get_clocks, "all_clocks": self.all_clocks, "get_lib_cells": self.get_lib_cells,
            "create_clock": self.create_clock, "set_case_analysis": self.set_case_analysis,
            "set_driving_cell": self.set_driving_cell, "set_load": self.set_load,
            "set_input_delay": self.set_input_delay, "set_output_delay": self.set_output_delay,
            "set_max_delay": self.set_max_delay, "set_false_path": self.set_false_path,
            "source": self.source, "at_mean_arrival": self.at_mean_arrival,
        }
        for name, handler in commands.items():
            self.tcl.createcommand(name, self.guard(handler))
        for name in self.IGNORED:
            self.tcl.createcommand(name, lambda *args: "")

    def guard(self, handler):
        def run(*args):
            try:
                return handler(*args)
            except SdcError as error:
                self.error = str(error)
                raise
        return run

    def run(self):
        self.error = None
        buffer, first = "", None
        lines = need(self.path).read_text().splitlines()
        for index, text in enumerate(lines, 1):
            buffer += text + "\n"
            first = first or index
            if not self.tcl.call("info", "complete", buffer):
                continue
            self.line = (first, index)
            try:
                self.tcl.eval(buffer)
            except Exception as error:
                place = f"{self.path}:{first}" if first == index else f"{self.path}:{first}-{index}"
                fail(f"{place}: {self.error or error}")
            buffer, first = "", None
        if buffer.strip():
            fail(f"{self.path}: incomplete command at the end: {buffer.strip()[:80]}")
        return self

    def split(self, value):
        return list(self.tcl.splitlist(value))

    def objects(self, value):
        """Ports named by a list that get_ports or all_inputs returned; clocks come back as clock/NAME."""
        items = self.split(value)
        unknown = [item for item in items if item not in self.ports and not item.startswith("clock/")]
        if unknown:
            raise SdcError(f"not a port or clock: {unknown[0]}")
        return items

    def options(self, args, flags, valued):
        found, rest = {}, []
        args = list(args)
        while args:
            word = args.pop(0)
            if word in flags:
                found[word] = True
            elif word in valued:
                if not args:
                    raise SdcError(f"{word} without a value")
                found[word] = args.pop(0)
            elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
                raise SdcError(f"option {word} is not read by this script")
            else:
                rest.append(word)
        return found, rest

    def get_ports(self, *args):
        found, patterns = self.options(args, ("-quiet",), ())
        matched = []
        for pattern in [item for value in patterns for item in self.split(value)]:
            hits = [port for port in self.ports if literal_match(port, pattern)]
            if not hits and "-quiet" not in found:
                raise SdcError(f"get_ports {pattern} matches no port")
            matched += hits
        return tuple(matched)

    def all_inputs(self, *args):
        found, _ = self.options(args, ("-no_clocks",), ())
        clock_ports = {clock["port"] for clock in self.clocks.values()}
        return tuple(port for port, pin in self.ports.items() if pin["direction"] == "INPUT"
                     and not ("-no_clocks" in found and port in clock_ports))

    def all_outputs(self, *args):
        return tuple(port for port, pin in self.ports.items() if pin["direction"] == "OUTPUT")

    def get_clocks(self, *args):
        names = [item for value in args for item in self.split(value)]
        missing = [name for name in names if name not in self.clocks]
        if missing:
            raise SdcError(f"get_clocks {missing[0]}: no such clock")
        return tuple(f"clock/{name}" for name in names)

    def all_clocks(self, *args):
        return tuple(f"clock/{name}" for name in self.clocks)

    def get_lib_cells(self, *args):
        return ""

    def source(self, path):
        # the sign-off command's helpers only define at_mean_arrival, which stands in below
        if Path(path).name != "sdc.tcl":
            raise SdcError(f"source {path} is not followed")
        return ""

    def at_mean_arrival(self, clock):
        return ("-clock", clock, "-reference_pin", f"mean/{clock}")

    def record(self, port, key, value):
        self.records[port][key] = value + (self.line,)

    def create_clock(self, *args):
        found, rest = self.options(args, (), ("-name", "-period", "-waveform"))
        ports = self.objects(rest[-1]) if rest else []
        if len(ports) != 1 or "-period" not in found:
            raise SdcError("create_clock needs one port and a period")
        name = found.get("-name", ports[0])
        self.clocks[name] = {"port": ports[0], "period": float(found["-period"]), "line": self.line}
        self.record(ports[0], "clock", (name, float(found["-period"])))
        return ""

    def set_case_analysis(self, value, target):
        for port in self.objects(target):
            self.record(port, "case", (value,))
        return ""

    def set_driving_cell(self, *args):
        found, rest = self.options(args, (), ("-lib_cell", "-pin"))
        for port in self.objects(rest[-1]):
            self.record(port, "driver", (found["-lib_cell"],))
        return ""

    def set_load(self, value, target):
        for port in self.objects(target):
            self.record(port, "load", (float(value),))
        return ""

    def delay(self, kind, args):
        found, rest = self.options(args, ("-max", "-min", "-add_delay"), ("-clock", "-reference_pin"))
        if len(rest) != 2 or "-clock" not in found:
            raise SdcError(f"set_{kind}_delay needs -clock, a value and ports")
        value = float(rest[0])
        reference = "mean arrival" if found.get("-reference_pin", "").startswith("mean/") else "port edge"
        if "-reference_pin" in found and reference == "port edge":
            raise SdcError(f"reference pin {found['-reference_pin']} is not read by this script")
        bounds = [bound for bound in ("max", "min") if f"-{bound}" in found] or ["max", "min"]
        for port in self.objects(rest[1]):
            for bound in bounds:
                self.record(port, f"{kind}_{bound}", (value, found["-clock"], reference))
        return ""

    def set_input_delay(self, *args):
        return self.delay("input", args)

    def set_output_delay(self, *args):
        return self.delay("output", args)

    def set_max_delay(self, *args):
        found, rest = self.options(args, ("-ignore_clock_latency",), ("-from", "-to"))
        if len(rest) != 1:
            raise SdcError("set_max_delay needs one value")
        sources = self.objects(found["-from"]) if "-from" in found else []
        targets = self.objects(found["-to"]) if "-to" in found else []
        text = f"max delay {um(float(rest[0]))} ps"
        if targets:
            text += " to " + ", ".join(target.split("/")[-1] + (" registers" if target.startswith("clock/") else "")
                                       for target in targets)
        if "-ignore_clock_latency" in found:
            text += ", clock latency ignored"
        for port in [source for source in sources if not source.startswith("clock/")]:
            self.records[port]["extras"].append((text, self.line))
        return ""

    def set_false_path(self, *args):
        found, rest = self.options(args, ("-hold", "-setup"), ("-from", "-to"))
        if rest:
            raise SdcError(f"set_false_path: unexpected {rest[0]}")
        check = "hold" if "-hold" in found else "setup" if "-setup" in found else "timing"
        for port in [source for source in self.objects(found.get("-from", "")) if not source.startswith("clock/")]:
            self.records[port]["extras"].append((f"no {check} check", self.line))
        return ""


class SdcError(Exception):
    pass


# tables

def write_table(path, lead, title, header, rows, widths=None):
    text = [f".. generated by {COMMAND} (scripts/integration_tables.py); do not edit", ""]
    if lead:
        text += [lead, ""]
    text.append(f".. list-table:: {title}")
    text.append("   :header-rows: 1")
    if widths:
        text.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    text.append("")
    for row in [header] + rows:
        if len(row) != len(header):
            fail(f"{path.name}: a row has {len(row)} cells against {len(header)} columns")
        for index, cell in enumerate(row):
            cell = str(cell)
            if not cell or cell.startswith(("- ", "* ")) or cell in ("-", "*"):
                fail(f"{path.name}: cell '{cell}' would not read as table text")
            text.append(f"   {'*' if index == 0 else ' '} - {cell}")
    path.write_text("\n".join(text) + "\n")
    print(f"integration_tables: wrote {path}")


def read_tsv(path, columns):
    with open(need(path)) as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        missing = [column for column in columns if column not in header]
        if missing:
            fail(f"{path} has no column {missing[0]}")
        rows = []
        for index, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                fail(f"{path}:{index}: {len(fields)} fields against {len(header)} columns")
            rows.append(dict(zip(header, fields)))
    return rows


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        fail(f"{path} has no figure {name}")
    return float(value)


def check_item(report, check, item, pattern, path):
    items = report.get("checks", {}).get(check, {}).get("items", [])
    texts = [entry.get("text", "") for entry in items if entry.get("name") == item]
    if len(texts) != 1:
        fail(f"{path}: no item {check}/{item}")
    match = re.fullmatch(pattern, texts[0])
    if not match:
        fail(f"{path}: unparsed {check}/{item}: {texts[0]}")
    return match


def group_of(port):
    groups = [index for index, (_, patterns) in enumerate(GROUPS)
              if any(fnmatch.fnmatchcase(base_name(port), pattern) for pattern in patterns)]
    return groups


def pins_table(layout, out, run):
    die = layout["die"]
    scale = layout["scale"]
    members = {index: [] for index in range(len(GROUPS))}
    for port, pin in layout["pins"].items():
        groups = group_of(port)
        if len(groups) != 1:
            fail(f"port {port} falls into {len(groups)} pin groups, not one")
        if pin["use"] != "SIGNAL":
            fail(f"port {port} has USE {pin['use']}")
        members[groups[0]].append(port)
    rows = []
    for index, (label, _) in enumerate(GROUPS):
        if not members[index]:
            fail(f"no port of the DEF falls into the group {label}")
        by_edge = {}
        for port in members[index]:
            edge = pin_edge(layout["pins"][port], die)
            if edge is None:
                fail(f"pin {port} touches no edge of the die, or a corner")
            by_edge.setdefault(edge, []).append(port)
        for edge in "NSWE":
            if edge not in by_edge:
                continue
            ports = by_edge[edge]
            along = [layout["pins"][port]["centre"][0 if edge in "NS" else 1] / scale for port in ports]
            layers = sorted({layout["pins"][port]["layer"] for port in ports})
            names = label if len(by_edge) == 1 else compress_names(ports)
            rows.append([names, EDGES[edge], um(min(along)), um(max(along)), ", ".join(layers), len(ports)])
    lead = (f"Read from build/gsu_top/final.def of {run}. Positions are pin centres in um from the block's "
            f"origin, along x on the north and south edges and along y on the west and east edges.")
    write_table(out / "pins.rst", lead, "Signal pins by group",
                ["ports", "edge", "from (um)", "to (um)", "layers", "pins"], rows, [34, 10, 12, 12, 14, 10])
    return members


def compress_names(ports):
    return ", ".join(sorted({f"``{base_name(port)}``" for port in ports}))


def outline_table(layout, top_lef, slice_lef, out, run):
    scale = layout["scale"]
    width, height = layout["die"][0] / scale, layout["die"][1] / scale
    lef_width, lef_height, _, _ = lef_size(top_lef, "gsu_top")
    if abs(lef_width - width) > 1e-6 or abs(lef_height - height) > 1e-6:
        fail(f"{top_lef} gives {lef_width} x {lef_height} um, the DEF {width} x {height} um")
    slice_width, slice_height, _, _ = lef_size(slice_lef, "gsu_slice")
    if len(layout["slices"]) != 8:
        fail(f"the DEF places {len(layout['slices'])} slices, not eight")
    rows = [["``gsu_top``", "block", "0, 0", f"{um(width)} x {um(height)}", "R0, north edge to the NoC port"]]
    for name in sorted(layout["slices"]):
        _, x, y, orient = layout["slices"][name]
        if orient not in LEF_ORIENT:
            fail(f"slice {name} has orientation {orient}")
        rows.append([f"``{name}``", "gsu_slice", f"{um(x / scale)}, {um(y / scale)}",
                     f"{um(slice_width)} x {um(slice_height)}", f"{LEF_ORIENT[orient]} (DEF {orient})"])
    lead = f"Read from build/gsu_top/final.def and the abstracts of {run}."
    write_table(out / "outline.rst", lead, "Outline and slice instances",
                ["instance", "cell", "origin (um)", "size (um)", "orientation"], rows, [18, 14, 22, 22, 24])
    return width, height


def layers_table(top_lef, top_report, slice_report, out, run, paths):
    _, _, text, start = lef_size(top_lef, "gsu_top")
    obstructions = lef_obstructions(text, start, top_lef, "gsu_top")
    width, height, _, _ = lef_size(top_lef, "gsu_top")
    layers = [key[len("wire_length_"):-len("_um")] for key in top_report["figures"]
              if re.fullmatch(r"wire_length_\w+_um", key)]
    if not layers:
        fail(f"{paths[0]} has no wire_length_<layer>_um figures")
    rows = []
    for layer in layers:
        top_wire = figure(top_report, f"wire_length_{layer}_um", paths[0])
        slice_wire = figure(slice_report, f"wire_length_{layer}_um", paths[1])
        boxes = obstructions.get(layer, [])
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes)
        blocked = "whole outline" if whole else "in part" if boxes else "no"
        rows.append([layer, f"{top_wire / 1000:,.1f}", f"{slice_wire / 1000:,.1f}", blocked])
    lead = (f"Signal wire length per layer from the sign-off reports of both levels, and the obstructions of "
            f"gsu_top.lef, of {run}.")
    write_table(out / "layers.rst", lead, "Routing layers",
                ["layer", "signal wire, top (mm)", "signal wire, one slice (mm)", "obstructed in gsu_top.lef"],
                rows, [16, 26, 28, 30])


def timing_tables(layout, members, constraint_dir, out, run, top_report, report_path):
    modes = {}
    for mode in MODES:
        modes[mode] = Constraints(Path(constraint_dir) / f"gsu_top.{mode}.sdc", layout["pins"]).run()
    period = modes["func"].clocks.get("clk", {}).get("period")
    if period is None or abs(period - 1000 * figure(top_report, "period_clk_ns", report_path)) > 1e-6:
        fail(f"the func SDC's clk period {period} is not the sign-off period in ps, so its units are not ps")

    rows = []
    for index, (label, patterns) in enumerate(GROUPS):
        for mode in MODES:
            records = modes[mode].records
            buckets = {}
            for port in sorted(members[index]):
                record = records[port]
                if "clock" in record:
                    name, clock_period, line = record["clock"]
                    key = (f"defines {name}, period {um(clock_period)} ps", "clock", "clock", ())
                    lines = [line]
                else:
                    spans = [record[key][-1] for key in ("input_max", "input_min", "output_max", "output_min")
                             if key in record]
                    clocks = {(record[key][1], record[key][2]) for key in record if key.startswith(("input", "output"))}
                    if len(clocks) != 1:
                        fail(f"{mode} SDC: port {port} has {len(clocks)} clocks for its delays, not one")
                    clock, reference = clocks.pop()
                    direction = "input" if "input_max" in record or "input_min" in record else "output"
                    bounds = tuple(um(record[f"{direction}_{bound}"][0]) if f"{direction}_{bound}" in record
                                   else "none" for bound in ("max", "min"))
                    extras = [(text, line) for text, line in record["extras"]]
                    if "case" in record:
                        extras.append((f"held at {record['case'][0]}", record["case"][1]))
                    input_text = " / ".join(bounds) if direction == "input" else None
                    output_text = " / ".join(bounds) if direction == "output" else None
                    key = (f"{clock}, {reference}", input_text, output_text, tuple(text for text, _ in extras))
                    lines = spans + [line for _, line in extras]
                buckets.setdefault(key, ([], []))
                buckets[key][0].append(port)
                buckets[key][1].extend(lines)
            for (clock, input_text, output_text, extras), (ports, lines) in merge_directions(buckets):
                rows.append([name_ports(ports, members[index], label, patterns), mode, len(ports), clock,
                             input_text or "none", output_text or "none", "; ".join(extras) or "none",
                             line_ranges(lines)])
    lead = (f"Evaluated from constraints/gsu_top.func.sdc and gsu_top.shift.sdc of {run}, with the ports of "
            f"build/gsu_top/final.def. Delays are max / min in ps. A delay counted from the mean arrival refers "
            f"to the clock's mean arrival at the block's registers, and a delay at the port edge to the clock at "
            f"its port. The last column gives the lines of the mode's SDC.")
    write_table(out / "port_timing.rst", lead, "Port timing by group and mode",
                ["ports", "mode", "pins", "clock, counted from", "input delay", "output delay", "also", "SDC lines"],
                rows, [20, 7, 7, 18, 10, 10, 18, 10])

    rows = []
    for mode in MODES:
        records = modes[mode].records
        for direction, key in (("INPUT", "driver"), ("OUTPUT", "load")):
            ports = [port for port, pin in layout["pins"].items() if pin["direction"] == direction]
            values = {}
            for port in ports:
                value = records[port].get(key)
                text = "none" if value is None else value[0] if key == "driver" else f"{um(value[0])} fF"
                values.setdefault(text, ([], []))
                values[text][0].append(port)
                if value is not None:
                    values[text][1].append(value[-1])
            for text, (chosen, lines) in sorted(values.items()):
                scope = f"every {direction.lower()} ({len(chosen)})" if len(chosen) == len(ports) else compress(chosen)
                rows.append([mode, scope, "driving cell" if key == "driver" else "load", text,
                             line_ranges(lines) if lines else "none"])
    lead = (f"From the same SDC files of {run}. The func SDC sets the driving cell only outside the hand-off "
            f"timing views, which leave it to the chip.")
    write_table(out / "port_drive.rst", lead, "Driving cells and loads",
                ["mode", "ports", "setting", "value", "SDC lines"], rows, [10, 30, 16, 30, 14])
    return modes


def merge_directions(buckets):
    """One row for a group's inputs and outputs when they share clock and extras."""
    merged = {}
    for (clock, input_text, output_text, extras), (ports, lines) in buckets.items():
        key = (clock, extras)
        entry = merged.setdefault(key, {"in": set(), "out": set(), "ports": [], "lines": []})
        if input_text:
            entry["in"].add(input_text)
        if output_text:
            entry["out"].add(output_text)
        entry["ports"] += ports
        entry["lines"] += lines
    rows = []
    for (clock, extras), entry in merged.items():
        if len(entry["in"]) > 1 or len(entry["out"]) > 1:
            for (bucket_clock, input_text, output_text, bucket_extras), (ports, lines) in buckets.items():
                if (bucket_clock, bucket_extras) == (clock, extras):
                    rows.append(((clock, input_text, output_text, extras), (ports, lines)))
            continue
        input_text = next(iter(entry["in"]), None)
        output_text = next(iter(entry["out"]), None)
        if clock.startswith("defines"):
            input_text, output_text = "clock", "none"
        rows.append(((clock, input_text, output_text, extras), (entry["ports"], entry["lines"])))
    rows.sort(key=lambda row: min(low for low, _ in row[1][1]))
    return rows


def name_ports(ports, group, label, patterns):
    if sorted(ports) == sorted(group):
        return label
    chosen = set(ports)
    names = []
    for pattern in patterns:
        matched = {port for port in group if fnmatch.fnmatchcase(base_name(port), pattern)}
        if matched and matched <= chosen:
            names.append(f"``{pattern}``")
            chosen -= matched
    if chosen:
        names.append(compress(chosen))
    return ", ".join(names)


def clock_tables(layout, modes, report_dir, out, run):
    scale = layout["scale"]
    rows = []
    for clock in CLOCKS:
        entry = modes["func"].clocks.get(clock)
        if entry is None:
            fail(f"the func SDC defines no clock {clock}")
        port = entry["port"]
        pin = layout["pins"].get(port)
        if pin is None:
            fail(f"clock port {port} is not a pin of the DEF")
        edge = pin_edge(pin, layout["die"])
        shift = modes["shift"].clocks.get(clock)
        if shift is None:
            fail(f"the shift SDC defines no clock {clock}")
        x, y = pin["centre"]
        rows.append([f"``{clock}``", f"``{port}``", EDGES[edge], f"{um(x / scale)}, {um(y / scale)}", pin["layer"],
                     f"{um(entry['period'])} / {um(shift['period'])}"])
    lead = f"Clock ports from build/gsu_top/final.def and the SDC files of {run}."
    write_table(out / "clock_ports.rst", lead, "Clock entry points",
                ["clock", "port", "edge", "centre (um)", "layer", "period func / shift (ps)"],
                rows, [12, 12, 12, 24, 10, 30])

    summary_path = Path(report_dir) / "summary.tsv"
    columns = ["level", "corner", "clock", "sinks", "insertion_min_ps", "insertion_mean_ps", "insertion_max_ps",
               "register_skew_ps", "top_mean_ps", "slice_mean_ps"]
    summary = read_tsv(summary_path, columns)
    rows = []
    missing = []
    for clock in CLOCKS:
        for corner in CORNERS:
            found = [row for row in summary if (row["level"], row["corner"], row["clock"]) == ("top", corner, clock)]
            if len(found) != 1:
                missing.append(f"{clock} at {corner}")
                continue
            row = found[0]
            places = read_tsv(Path(report_dir) / f"top_{corner}.pins.tsv", ["clock", "region", "figure", "value_ps"])
            registers = {}
            for place in places:
                if (place["clock"], place["region"]) == (clock, "all") and place["figure"] in (
                        "earliest_register", "latest_register"):
                    registers[place["figure"]] = number(place["value_ps"], f"top_{corner}.pins.tsv")
            if len(registers) != 2:
                fail(f"{report_dir}/top_{corner}.pins.tsv gives no register range of {clock}")
            values = [number(row[column], summary_path) for column in columns[4:8]]
            top_mean = number(row["top_mean_ps"], summary_path)
            slice_mean = "no slice registers" if row["slice_mean_ps"] == "-" else \
                f"{number(row['slice_mean_ps'], summary_path):.1f}"
            rows.append([f"``{clock}``", corner, f"{int(row['sinks']):,}",
                         " / ".join(f"{value:.1f}" for value in values[:3]),
                         f"{registers['earliest_register']:.1f} / {registers['latest_register']:.1f}",
                         f"{values[3]:.1f}", f"{top_mean:.1f}", slice_mean])
    if missing:
        fail(f"{summary_path} reports no top-level row for {', '.join(missing)}")
    lead = (f"From build/clock_report/summary.tsv and top_SS.pins.tsv, top_FF.pins.tsv (``make clock-report``) on "
            f"{run}, with every slice linked. Sinks are register and SRAM clock pins and clock gate inputs. Delays "
            f"are in ps from the clock port, midway between early and late arrival.")
    write_table(out / "clock_insertion.rst", lead, "Insertion delay from the clock ports",
                ["clock", "corner", "sinks", "all sinks min / mean / max", "registers earliest / latest",
                 "register skew", "mean at top registers", "mean at slice registers"],
                rows, [8, 8, 10, 18, 16, 10, 14, 16])


def bump_tables(layout, bumps_path, bump_lef, out, run):
    rows = read_tsv(bumps_path, ["net", "instance", "x", "y"])
    if not rows:
        fail(f"{bumps_path} lists no bump")
    size_x, size_y, _, _ = lef_size(bump_lef, "BUMP_VDD")
    bumps = []
    for row in rows:
        if row["net"] not in RAILS:
            fail(f"{bumps_path}: bump {row['instance']} on net {row['net']}")
        bumps.append((row["net"], row["instance"], number(row["x"], bumps_path), number(row["y"], bumps_path)))
    xs = sorted({bump[2] for bump in bumps})
    ys = sorted({bump[3] for bump in bumps})
    steps = {round(b - a, 6) for a, b in zip(xs, xs[1:])} | {round(b - a, 6) for a, b in zip(ys, ys[1:])}
    if len(steps) != 1:
        fail(f"{bumps_path}: the bumps stand on no regular array (steps {sorted(steps)})")
    pitch = steps.pop()
    if len(bumps) != len(xs) * len(ys):
        fail(f"{bumps_path}: {len(bumps)} bumps on a {len(xs)} x {len(ys)} array")

    scale = layout["scale"]
    placed = layout["bumps"]
    if len(placed) != len(bumps):
        fail(f"the DEF places {len(placed)} bump cells, {bumps_path} lists {len(bumps)}")
    for net, name, x, y in bumps:
        column, row = round((x - xs[0]) / pitch), round((y - ys[0]) / pitch)
        expected = "VDD" if (column + row) % 2 == 0 else "VSS"
        if net != expected:
            fail(f"{bumps_path}: bump {name} at column {column}, row {row} is {net}, the checkerboard wants {expected}")
        cell = placed.get(name)
        if cell is None or cell[0] != f"BUMP_{net}":
            fail(f"bump {name} of {bumps_path} is not placed as BUMP_{net} in the DEF")
        centre = (cell[1] / scale + size_x / 2, cell[2] / scale + size_y / 2)
        if abs(centre[0] - x) > 1e-3 or abs(centre[1] - y) > 1e-3:
            fail(f"bump {name}: centre ({x}, {y}) in {bumps_path}, ({centre[0]}, {centre[1]}) in the DEF")

    with open(out / "bumps.csv", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["net", "instance", "x", "y"])
        for net, name, x, y in sorted(bumps, key=lambda bump: (bump[3], bump[2])):
            writer.writerow([net, name, f"{x:.3f}", f"{y:.3f}"])
    print(f"integration_tables: wrote {out / 'bumps.csv'}")

    counts = {rail: sum(1 for bump in bumps if bump[0] == rail) for rail in RAILS}
    rows = [
        ["array", f"{len(xs)} columns by {len(ys)} rows, {len(bumps)} bumps"],
        ["pitch", f"{um(pitch)} um in both directions"],
        ["centres", f"x = {um(xs[0])} + {um(pitch)} i um (i = 0 to {len(xs) - 1}), "
                    f"y = {um(ys[0])} + {um(pitch)} j um (j = 0 to {len(ys) - 1})"],
        ["first and last centre", f"({um(xs[0])}, {um(ys[0])}) and ({um(xs[-1])}, {um(ys[-1])}) um"],
        ["bump cell", f"{um(size_x)} x {um(size_y)} um on the Pad layer (BUMP_VDD, BUMP_VSS)"],
        ["nets", "VDD where i + j is even, VSS where it is odd"],
    ] + [[f"``{rail}`` bumps", str(counts[rail])] for rail in RAILS] + [
        ["every bump", "doc/integration/bumps.csv (net, instance, x and y of the centre in um)"],
    ]
    lead = f"From build/gsu_top/bumps.tsv of {run}, checked against the bump cells of build/gsu_top/final.def."
    write_table(out / "bumps.rst", lead, "Bump array", ["item", "value"], rows, [30, 70])


def power_table(signoff, out, run):
    reports = {}
    for level in ("gsu_slice", "gsu_top"):
        path = need(Path(signoff) / level / "report.json")
        try:
            reports[level] = (json.loads(path.read_text()), path)
        except json.JSONDecodeError as error:
            fail(f"{path}: {error}")
        if "figures" not in reports[level][0]:
            fail(f"{path} has no figures")
    parts = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
    levels = {}
    workloads = set()
    for level, (report, path) in reports.items():
        total = figure(report, "power_mw", path)
        values = [figure(report, name, path) for name in parts]
        if abs(sum(values) - total) > 0.01:
            fail(f"{path}: clock, register, logic and macro power add to {sum(values):.3f} mW, not {total:.3f}")
        match = check_item(report, "power", "total", r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", path)
        workloads.add(match.groups()[1:])
        log = need(Path(signoff) / level / "ir" / "VDD.log").read_text()
        supply = re.search(r"^Supply voltage\s*:\s*(\S+) V$", log, re.M)
        if not supply:
            fail(f"{signoff}/{level}/ir/VDD.log gives no supply voltage")
        levels[level] = {"total": total, "parts": values, "volts": number(supply.group(1), "VDD.log")}
    if len(workloads) != 1:
        fail(f"the two sign-off runs measured power on different workloads: {sorted(workloads)}")
    workload, mode, corner = workloads.pop()
    volts = {levels[level]["volts"] for level in levels}
    if len(volts) != 1:
        fail(f"the two levels' drop analyses use different supplies {sorted(volts)}")
    volts = volts.pop()

    # the top's own cells, and the slice instances that its table leaves at zero
    table = Path(signoff) / "gsu_top" / "power" / "instances.tsv"
    slices, own = 0, 0.0
    with open(need(table)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{table} has no instance, cell and total_w columns")
        column = header.index("total_w")
        for index, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{table}:{index}: {len(fields)} fields against {len(header)} columns")
            if fields[1] == "gsu_slice":
                slices += 1
            else:
                own += number(fields[column], f"{table}:{index}")
    top, one = levels["gsu_top"], levels["gsu_slice"]
    counted = top["parts"][3]
    if slices != 8 or abs(counted - slices * one["total"]) > 0.01:
        fail(f"the top run counts {counted:.3f} mW of macros for {slices} slices, "
             f"the slice run gives {one['total']:.3f} mW each")
    top_own = [top["parts"][0], top["parts"][1], top["parts"][2], 0.0]
    if abs(own * 1000 - sum(top_own)) > 0.01 * sum(top_own):
        fail(f"{table} sums the top's own cells to {own * 1000:.3f} mW, the report to {sum(top_own):.3f} mW")

    def row(label, values):
        total = sum(values)
        return [label, f"{total:.2f}"] + [f"{value:.2f}" for value in values] + [f"{total / volts:.1f}"]

    eight = [slices * value for value in one["parts"]]
    rows = [
        row("one ``gsu_slice`` (slice sign-off run)", one["parts"]),
        row("``gsu_top`` logic alone (top sign-off run)", top_own),
        row(f"{slices} slices as the top run counts them", eight),
        row("whole block (top sign-off run)", [a + b for a, b in zip(top_own, eight)]),
    ]
    if abs(sum(top_own) + sum(eight) - top["total"]) > 0.01:
        fail(f"the top run's {top['total']:.3f} mW is not its logic plus {slices} slices")
    lead = (f"Power at the peak run (bench ``{workload}``, mode {mode}, corner {corner}) from "
            f"build/signoff/gsu_slice and build/signoff/gsu_top (report.json and power/instances.tsv) of {run}. "
            f"The supply is {um(volts)} V, and VDD and VSS each carry the current in the last column. "
            f"Memories are the SRAMs of the slice with the power its limits add, and in the whole block the "
            f"slices' SRAMs.")
    write_table(out / "power.rst", lead, "Power per level at the peak run",
                ["part", "total (mW)", "clock tree", "registers", "other logic", "memories",
                 "current per rail (mA)"], rows, [30, 10, 10, 10, 10, 10, 14])
    return reports, volts


def ir_table(reports, volts, flat_dir, doc_dir, out, run):
    rows = []
    maps = {"gsu_slice": "slice_ir.png", "gsu_top": "top_ir.png"}
    names = {"gsu_slice": "slice sign-off, peak power", "gsu_top": "top sign-off, peak power"}
    pattern = r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \((-?[\d.]+), (-?[\d.]+)\)"
    for level in ("gsu_slice", "gsu_top"):
        report, path = reports[level]
        need(Path(doc_dir) / maps[level])
        for rail in RAILS:
            match = check_item(report, "ir", f"drop/{rail}", pattern, path)
            percent, limit, millivolts, where, x, y = match.groups()
            rows.append([names[level], rail, "whole level", f"{float(millivolts):.2f}", f"{float(percent):.2f}",
                         limit, f"``{where}`` ({x}, {y})", maps[level]])

    summary_path = Path(flat_dir) / "summary.tsv"
    columns = ["group", "VDD_mv", "VDD_pct", "VSS_mv", "VSS_pct", "both_mv", "VDD_at", "VSS_at", "verdict"]
    summary = {row["group"]: row for row in read_tsv(summary_path, columns)}
    text = need(Path(flat_dir) / "report.txt").read_text()
    limit = re.search(r"limit ([\d.]+)% \(([\d.]+) mV\)", text)
    scale = re.search(r"all times ([\d.]+)", text)
    supply = re.search(r"supply ([\d.]+) V", text)
    if not (limit and scale and supply):
        fail(f"{flat_dir}/report.txt gives no limit, power scale or supply")
    if abs(float(supply.group(1)) - volts) > 1e-9:
        fail(f"the flat analysis uses {supply.group(1)} V, sign-off {volts} V")
    need(Path(doc_dir) / "flat_ir.png")
    slices = sorted(group for group in summary if group.startswith("u_slice_"))
    if "all" not in summary or "top" not in summary or len(slices) != 8:
        fail(f"{summary_path} needs the groups all, top and eight u_slice_* rows")
    flat = f"flat, {scale.group(1)} x peak power"
    for rail in RAILS:
        whole = summary["all"]
        rows.append([flat, rail, "whole block", f"{number(whole[f'{rail}_mv'], summary_path):.2f}",
                     f"{number(whole[f'{rail}_pct'], summary_path):.2f}", limit.group(1),
                     place(whole[f"{rail}_at"], summary_path), "flat_ir.png"])
    for rail in RAILS:
        worst = max(slices, key=lambda group: number(summary[group][f"{rail}_pct"], summary_path))
        entry = summary[worst]
        rows.append([flat, rail, f"worst slice, ``{worst}``", f"{number(entry[f'{rail}_mv'], summary_path):.2f}",
                     f"{number(entry[f'{rail}_pct'], summary_path):.2f}", limit.group(1),
                     place(entry[f"{rail}_at"], summary_path), "flat_ir.png"])
    lead = (f"Static drop of VDD and rise of VSS, in % of {um(volts)} V, from the sign-off reports of both levels "
            f"and build/flat_ir/summary.tsv (``make flat-ir``) of {run}. The flat analysis solves the top and all "
            f"eight slice grids together at {scale.group(1)} times the peak run's power, against the hand-off "
            f"sheet's limit. VDD drop and VSS rise added at one cell reach "
            f"{number(summary['all']['both_mv'], summary_path):.1f} mV there, which no limit judges.")
    write_table(out / "ir.rst", lead, "Worst static drop per rail",
                ["analysis", "rail", "region", "drop (mV)", "drop (%)", "limit (%)", "worst at (um)", "map"],
                rows, [16, 7, 14, 9, 9, 9, 26, 10])


def place(text, path):
    match = re.fullmatch(r"(\S+) \((-?[\d.]+), (-?[\d.]+)\)", text.replace("\\", ""))
    if not match:
        fail(f"{path}: unparsed location '{text}'")
    return f"``{match.group(1)}`` ({match.group(2)}, {match.group(3)})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="the run and commit the figures come from")
    parser.add_argument("--build", default="build")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--doc", default="doc")
    parser.add_argument("--out", default="doc/integration")
    args = parser.parse_args()

    build = Path(args.build)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    run = args.run.strip()
    if not run:
        fail("--run is empty")

    layout = read_def(build / "gsu_top" / "final.def")
    outline_table(layout, build / "gsu_top" / "gsu_top.lef", build / "gsu_slice" / "gsu_slice.lef", out, run)
    members = pins_table(layout, out, run)
    top_path = need(build / "signoff" / "gsu_top" / "report.json")
    top_report = json.loads(top_path.read_text())
    if "figures" not in top_report:
        fail(f"{top_path} has no figures")
    modes = timing_tables(layout, members, args.constraints, out, run, top_report, top_path)
    clock_tables(layout, modes, build / "clock_report", out, run)
    bump_tables(layout, build / "gsu_top" / "bumps.tsv", build / "gsu_top" / "bump.lef", out, run)
    reports, volts = power_table(build / "signoff", out, run)
    layers_table(build / "gsu_top" / "gsu_top.lef", reports["gsu_top"][0], reports["gsu_slice"][0], out, run,
                 (reports["gsu_top"][1], reports["gsu_slice"][1]))
    ir_table(reports, volts, build / "flat_ir", args.doc, out, run)


if __name__ == "__main__":
    main()
