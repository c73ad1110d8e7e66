#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

CLASSES = [
    "scan flops",
    "hold buffers",
    "rebuffer",
    "slew buffers",
    "clock buffers",
    "port buffers",
    "other logic and clock gates",
]
NAME_CLASSES = [
    ("hold", "hold buffers"),
    ("rebuffer", "rebuffer"),
    ("load_slew", "slew buffers"),
    ("clkbuf", "clock buffers"),
    ("input", "port buffers"),
    ("output", "port buffers"),
]
LEFT_OUT = ["fillers", "decaps", "tap cells", "end caps", "bumps", "hard blocks"]
ENDPOINTS = ["SI", "D", "other"]
ENDPOINT_NAMES = {"SI": "SI pins", "D": "D pins", "other": "other logic, ports or blocks"}

PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (N|S|E|W|FN|FS|FE|FW)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    sys.exit(f"cell classes: {message}")


def need(path):
    if not Path(path).is_file():
        fail(f"missing input {path}")
    if Path(path).stat().st_size == 0:
        fail(f"empty input {path}")
    return path


def bare(name):
    return name.replace("\\", "")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        found = 0
        with opener(need(path), "rt") as stream:
            for line in stream:
                text = line.strip()
                word = re.match(r"(\w+)\s*[(:]", text)
                if not word:
                    continue
                word = word.group(1)
                if word == "cell":
                    name = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                    cell = cells.setdefault(name, {"area": None, "pins": {}, "flop": False})
                    pin = None
                    found += 1
                elif cell is None:
                    continue
                elif word == "area":
                    cell["area"] = float(text.split(":", 1)[1].strip().rstrip(";"))
                elif word == "pin":
                    pin = text.split("(", 1)[1].split(")", 1)[0].strip().strip('"')
                elif word == "pg_pin":
                    pin = None
                elif word == "direction" and pin is not None:
                    cell["pins"][pin] = text.split(":", 1)[1].strip().rstrip(";").strip()
                elif word == "ff":
                    cell["flop"] = True
        if not found:
            fail(f"no cells in Liberty file {path}")
    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"Liberty cell {name} has no area")
    return cells


def left_out(master, block):
    if master.startswith("FILLER"):
        return "fillers"
    if master.startswith("DECAP"):
        return "decaps"
    if master.startswith("TAP"):
        return "tap cells"
    if master.startswith("PHY"):
        return "end caps"
    if master.startswith("BUMP"):
        return "bumps"
    if master == block:
        return "hard blocks"
    return None


def cell_class(name, master, block):
    group = left_out(master, block)
    if group:
        return group
    if master.startswith("SDFH"):
        return "scan flops"
    for prefix, label in NAME_CLASSES:
        if name.startswith(prefix):
            return label
    return "other logic and clock gates"


def read_def(path, liberty, block):
    instances = {}
    nets = []
    section = None
    declared = {}
    header = False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                if line.startswith(("COMPONENTS ", "NETS ")):
                    section = line.split()[0].lower()
                    declared[section] = int(line.split()[1])
                continue

            if section == "components":
                if line.startswith("END COMPONENTS"):
                    if len(instances) != declared["components"]:
                        fail(f"{path}: {len(instances)} components against {declared['components']} declared")
                    section = None
                    continue
                match = re.match(r"^\s*- (\S+) (\S+) (.*);\s*$", line)
                if not match or not PLACEMENT.search(match.group(3)):
                    fail(f"{path}:{number}: unparsed COMPONENTS line: {line.strip()[:120]}")
                name, master = bare(match.group(1)), match.group(2)
                if name in instances:
                    fail(f"{path}:{number}: instance {name} appears twice")
                label = cell_class(name, master, block)
                if label in CLASSES and master not in liberty:
                    fail(f"{path}:{number}: master {master} of {name} is neither left out nor in the Liberty files")
                instances[name] = [master, label, None]
                continue

            # a net's connections come before its first option or its semicolon
            if line.startswith("END NETS"):
                section = "done"
                break
            text = line.strip()
            if text.startswith("- "):
                parts = text.split(None, 2)
                nets.append((parts[1], []))
                text = parts[2] if len(parts) > 2 else ""
                header = True
            if not header:
                continue
            cuts = [index for index in (text.find("+"), text.find(";")) if index >= 0]
            if cuts:
                header = False
                text = text[:min(cuts)]
            for name, pin in CONNECTION.findall(text):
                nets[-1][1].append((name if name == "PIN" else bare(name), pin))

    if "components" not in declared:
        fail(f"{path}: no COMPONENTS section")
    if section != "done":
        fail(f"{path}: ends inside or before its {section or 'NETS'} section")
    if len(nets) != declared["nets"]:
        fail(f"{path}: {len(nets)} nets against {declared['nets']} declared")

    # the sinks of every net that a hold buffer drives
    hold_nets = {}
    for net, connections in nets:
        for name, pin in connections:
            if name != "PIN" and name not in instances:
                fail(f"{path}: net {net} connects {name}, which is not a component")
        drivers = [(name, pin) for name, pin in connections
                   if name != "PIN" and instances[name][1] == "hold buffers"
                   and liberty[instances[name][0]]["pins"].get(pin) == "output"]
        if len(drivers) > 1:
            fail(f"{path}: net {net} has {len(drivers)} hold buffer drivers")
        if drivers:
            hold_nets[drivers[0][0]] = [item for item in connections if item != drivers[0]]
    return instances, hold_nets


def read_power(path, instances):
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for column in ("instance", "cell", "total_w"):
            if column not in header:
                fail(f"{path} has no {column} column (header {header})")
        name_column, cell_column, total_column = (header.index(column) for column in ("instance", "cell", "total_w"))
        rows = 0
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields against {len(header)} columns")
            name = bare(fields[name_column])
            instance = instances.get(name)
            if instance is None:
                fail(f"{path}:{number}: instance {name} is not in the layout")
            if instance[0] != fields[cell_column]:
                fail(f"{path}:{number}: instance {name} is a {fields[cell_column]} here and a {instance[0]} in the layout")
            if instance[2] is not None:
                fail(f"{path}:{number}: instance {name} appears twice")
            try:
                instance[2] = float(fields[total_column]) * 1000
            except ValueError:
                fail(f"{path}:{number}: total power {fields[total_column]!r} is not a number")
            rows += 1
    if not rows:
        fail(f"{path} holds no instances")

    # every component of the layout, fillers included, has a row
    missing = [name for name, instance in instances.items() if instance[2] is None]
    if missing:
        fail(f"{len(missing)} instances of the layout are not in {path} (first {missing[0]})")


def chain_ends(hold_nets, instances, liberty):
    def hold(name):
        return name != "PIN" and instances[name][1] == "hold buffers"

    ends = {}
    for start in hold_nets:
        stack = [start]
        expanded = set()
        while stack:
            name = stack[-1]
            if name in ends:
                stack.pop()
                continue
            if not hold_nets[name]:
                fail(f"hold buffer {name} drives no sink")
            pending = [sink for sink, _ in hold_nets[name] if hold(sink) and sink not in ends]
            if pending:
                if name in expanded:
                    fail(f"hold buffer {name} lies on a loop of hold buffers")
                expanded.add(name)
                for sink in pending:
                    if sink not in hold_nets:
                        fail(f"hold buffer {sink} drives no net")
                    if sink in expanded:
                        fail(f"hold buffer {sink} lies on a loop of hold buffers")
                    stack.append(sink)
                continue
            found = set()
            for sink, pin in hold_nets[name]:
                found |= ends[sink] if hold(sink) else {sink_kind(sink, pin, instances, liberty)}
            ends[name] = found
            stack.pop()
    return ends


def sink_kind(name, pin, instances, liberty):
    if name == "PIN":
        return "other"
    master, label, _ = instances[name]
    if label not in CLASSES:
        return "other"
    cell = liberty[master]
    if cell["pins"].get(pin) != "input":
        fail(f"a hold buffer net reaches pin {name}/{pin}, which is not an input")
    if label == "scan flops" and pin == "SI":
        return "SI"
    if cell["flop"] and pin == "D":
        return "D"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off run")
    parser.add_argument("--block", default="gsu_slice", help="master of the hard blocks")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # a failed run must leave no table behind from an earlier one
    Path(args.out).unlink(missing_ok=True)
    liberty = read_liberty(args.liberty)
    instances, hold_nets = read_def(args.def_file, liberty, args.block)
    read_power(args.power, instances)

    # totals by class
    rows = {label: [0, 0.0, 0.0] for label in CLASSES + LEFT_OUT}
    for master, label, milliwatts in instances.values():
        row = rows[label]
        row[0] += 1
        if label in CLASSES:
            row[1] += liberty[master]["area"]
        row[2] += milliwatts
    cell_area = sum(rows[label][1] for label in CLASSES)
    if cell_area <= 0:
        fail(f"no standard cells in {args.def_file}")

    # a hold buffer whose chain reaches several kinds of pin is counted once, under the first of SI, D
    # and other, so that the three rows add up to the hold buffers
    kinds = chain_ends(hold_nets, instances, liberty)
    ends = {kind: [0, 0.0, 0.0] for kind in ENDPOINTS}
    for name, (master, label, milliwatts) in instances.items():
        if label != "hold buffers":
            continue
        if name not in kinds:
            fail(f"hold buffer {name} drives no net")
        row = ends[next(kind for kind in ENDPOINTS if kind in kinds[name])]
        row[0] += 1
        row[1] += liberty[master]["area"]
        row[2] += milliwatts

    table = [("class", "cells", "area_um2", "area_pct", "power_mw")]
    for label in CLASSES:
        count, area, milliwatts = rows[label]
        table.append((label, str(count), f"{area:.2f}", f"{100 * area / cell_area:.2f}", f"{milliwatts:.4f}"))
    table.append(("total", str(sum(rows[label][0] for label in CLASSES)), f"{cell_area:.2f}", "100.00",
                  f"{sum(rows[label][2] for label in CLASSES):.4f}"))
    for kind in ENDPOINTS:
        count, area, milliwatts = ends[kind]
        table.append((f"hold buffers ending at {ENDPOINT_NAMES[kind]}", str(count), f"{area:.2f}",
                      f"{100 * area / cell_area:.2f}", f"{milliwatts:.4f}"))
    for label in LEFT_OUT:
        count, _, milliwatts = rows[label]
        table.append((f"left out: {label}", str(count), "", "", f"{milliwatts:.4f}"))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w") as stream:
        for row in table:
            stream.write("\t".join(row) + "\n")

    widths = [max(len(row[column]) for row in table) for column in range(len(table[0]))]
    for index, row in enumerate(table):
        if index in (1, len(CLASSES) + 2, len(CLASSES) + 2 + len(ENDPOINTS)):
            print()
        cells = [row[0].ljust(widths[0])] + [(value or "-").rjust(width) for value, width in zip(row[1:], widths[1:])]
        print("  ".join(cells))


if __name__ == "__main__":
    main()
