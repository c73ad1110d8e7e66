#!/usr/bin/env python3
"""Pin order of a block along its edges, from its abstract LEF."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("--macro", required=True)
args = parser.parse_args()

text = open(args.lef).read()
start = text.find(f"MACRO {args.macro}")
if start < 0:
    sys.exit(f"pin order: no macro {args.macro} in {args.lef}")
body = text[start:text.find(f"END {args.macro}", start)]
size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
if not size:
    sys.exit("pin order: the macro has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

pins = []
for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
    name, pin = match.group(1), match.group(2)
    if re.search(r"USE\s+(POWER|GROUND)", pin):
        continue
    rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin)
    if not rect:
        sys.exit(f"pin order: pin {name} has no shape")
    layer = rect.group(1)
    x0, y0, x1, y1 = (float(rect.group(k)) for k in range(2, 6))
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"bottom": y, "top": height - y, "left": x, "right": width - x}
    edge = min(distances, key=distances.get)
    position = x if edge in ("bottom", "top") else y
    pins.append((edge, position, name, layer))

print(f"# {args.macro} {width} x {height} um, signal pins by edge, then by position in um")
for edge, position, name, layer in sorted(pins):
    print(f"{edge}\t{position:.3f}\t{layer}\t{name}")
