#!/usr/bin/env python3
"""Report the flat static drop of gsu_top by slice instance and top logic, and draw the drop map.

Each net is judged on its own, as sign-off does. The sum of both at one cell is reported alone.
"""
import argparse
import csv
import math
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

NETS = ("VDD", "VSS")
RESOLUTION_UM = 0.5

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11000 11001 00010 00100 01000 10011 00011",
    "_": "00000 00000 00000 00000 00000 00000 11111", "-": "00000 00000 00000 11111 00000 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ",": "00000 00000 00000 00000 01100 00100 01000", " ": "00000 00000 00000 00000 00000 00000 00000",
    "A": "01110 10001 10001 11111 10001 10001 10001", "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100", "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000", "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001", "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100", "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100", "W": "10001 10001 10001 10101 10101 10101 01010",
}

# blue through cyan, green and yellow to red
COLOURS = np.array([[48, 18, 59], [40, 120, 220], [30, 200, 190], [120, 240, 90], [240, 200, 40],
                    [230, 90, 20], [150, 10, 5]], dtype=float)


def fail(message):
    sys.exit(f"flat_ir_report: {message}")


def read_power(path):
    groups = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            groups[row["instance"]] = (row["group"], float(row["watts"]))
    return groups


def read_regions(path):
    """Die, slice instances and macros, each kind a dictionary of boxes in um."""
    regions = {"die": {}, "slice": {}, "macro": {}}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            regions[row["kind"]][row["name"]] = tuple(float(row[key]) for key in ("x0", "y0", "x1", "y1"))
    if len(regions["die"]) != 1:
        fail(f"{path} gives no die")
    return regions


def read_voltages(path, net, supply):
    """Worst drop of each instance on the net, in volts, and where it is."""
    worst = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            if not math.isfinite(volts):
                fail(f"{path}: voltage {row['Voltage']} at {row['Instance']}")
            drop = supply - volts if net == "VDD" else volts
            name = row["Instance"]
            if name not in worst or drop > worst[name][0]:
                worst[name] = (drop, float(row["X location"]), float(row["Y location"]))
    return worst


def colour(values, top):
    scaled = np.clip(values / top, 0.0, 1.0) * (len(COLOURS) - 1)
    low = np.floor(scaled).astype(int).clip(0, len(COLOURS) - 2)
    share = (scaled - low)[..., None]
    return (COLOURS[low] * (1 - share) + COLOURS[low + 1] * share).astype(np.uint8)


def text(image, x, y, words, scale, rgb=(255, 255, 255)):
    for char in words.upper():
        rows = GLYPHS.get(char, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + column * scale
                    image[top:top + scale, left:left + scale] = rgb
        x += 6 * scale


def outline(image, x0, y0, x1, y1, rgb):
    image[y0, x0:x1 + 1] = rgb
    image[y1, x0:x1 + 1] = rgb
    image[y0:y1 + 1, x0] = rgb
    image[y0:y1 + 1, x1] = rgb


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def pixels(box, die, width, height):
    x0, y0, x1, y1 = box
    left = max(int((x0 - die[0]) / RESOLUTION_UM), 0)
    right = min(int((x1 - die[0]) / RESOLUTION_UM), width - 1)
    upper = max(int((die[3] - y1) / RESOLUTION_UM), 0)
    lower = min(int((die[3] - y0) / RESOLUTION_UM), height - 1)
    return left, upper, right, lower


def drop_map(worst, die, macros, limit):
    """One panel: the worst drop of the cells in each pixel, with gaps up to two pixels filled.
    A macro's box takes the drop at its supply pins."""
    width = int(math.ceil((die[2] - die[0]) / RESOLUTION_UM))
    height = int(math.ceil((die[3] - die[1]) / RESOLUTION_UM))
    grid = np.full((height, width), -1.0)
    for name, box in macros.items():
        left, upper, right, lower = pixels(box, die, width, height)
        grid[upper:lower + 1, left:right + 1] = worst[name][0]
    drops = np.array([value[0] for value in worst.values()])
    columns = np.clip(((np.array([value[1] for value in worst.values()]) - die[0]) / RESOLUTION_UM).astype(int),
                      0, width - 1)
    rows = np.clip(((die[3] - np.array([value[2] for value in worst.values()])) / RESOLUTION_UM).astype(int),
                   0, height - 1)
    np.maximum.at(grid, (rows, columns), drops)
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, around, grid)
    image = colour(np.maximum(grid, 0.0), limit)
    image[grid < 0] = (40, 40, 40)
    return image


def picture(path, worst, regions, supply, limit, summary):
    die = regions["die"]["die"]
    scale = 3
    margin = 12
    panels = []
    for net in NETS:
        panel = drop_map(worst[net], die, regions["macro"], limit)
        height, width, _ = panel.shape
        for box in regions["macro"].values():
            outline(panel, *pixels(box, die, width, height), (120, 120, 120))
        for group, box in regions["slice"].items():
            left, upper, right, lower = pixels(box, die, width, height)
            outline(panel, left, upper, right, lower, (255, 255, 255))
            text(panel, left + 6, upper + 6, group, 2)
        worst_mv, worst_pct = summary[net]
        title = f"{net} {'DROP' if net == 'VDD' else 'RISE'}, WORST {worst_mv:.2f} MV ({worst_pct:.2f}%)"
        band = np.zeros((7 * scale + 2 * margin, width, 3), dtype=np.uint8)
        text(band, margin, margin, title, scale)
        panels.append(np.concatenate([band, panel]))
    width = panels[0].shape[1]
    legend = np.zeros((7 * scale + 40 + 3 * margin, width, 3), dtype=np.uint8)
    bar_left, bar_right = margin, width - margin
    ramp = colour(np.linspace(0.0, limit, bar_right - bar_left)[None, :].repeat(24, axis=0), limit)
    legend[margin:margin + 24, bar_left:bar_right] = ramp
    label_row = margin + 24 + margin
    text(legend, bar_left, label_row, "0 MV", scale)
    limit_label = f"{limit * 1e3:.1f} MV ({limit / supply * 100:.0f}% LIMIT)"
    text(legend, bar_right - 6 * scale * len(limit_label), label_row, limit_label, scale)
    middle = f"{limit * 5e2:.1f} MV"
    text(legend, (bar_left + bar_right) // 2 - 3 * scale * len(middle), label_row, middle, scale)
    write_png(path, np.concatenate([*panels, legend]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the merged layout and the voltages")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--power-note", default="", help="where the powers came from, for the report")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    for name in ("power.tsv", "regions.tsv", *(f"{net}.voltage.csv" for net in NETS)):
        if not (folder / name).is_file():
            fail(f"missing {folder / name}")
    power = read_power(folder / "power.tsv")
    regions = read_regions(folder / "regions.tsv")
    groups = ["top", *regions["slice"]]
    limit = args.supply * args.limit_pct / 100

    worst = {net: read_voltages(folder / f"{net}.voltage.csv", net, args.supply) for net in NETS}
    for net in NETS:
        unseen = [name for name in power if name not in worst[net]]
        if unseen:
            fail(f"{len(unseen)} powered cells have no voltage on {net} (not joined to its grid), "
                 f"such as {unseen[0]}")

    # worst by group and net
    rows = []
    totals = {group: [0, 0.0] for group in groups}
    for name, (group, watts) in power.items():
        if group not in totals:
            fail(f"cell {name} belongs to {group}, which is neither the top nor a listed slice")
        totals[group][0] += 1
        totals[group][1] += watts
    empty = [group for group, (count, _) in totals.items() if count == 0]
    if empty:
        fail(f"no powered cells in {' '.join(empty)}")
    failed = False
    summary = {}
    for group in [*groups, "all"]:
        members = [name for name, (owner, _) in power.items() if group in ("all", owner)]
        row = {"group": group, "cells": len(members),
               "power_mw": sum(power[name][1] for name in members) * 1e3}
        for net in NETS:
            name = max(members, key=lambda member: worst[net][member][0])
            drop, x, y = worst[net][name]
            row[f"{net}_mv"] = drop * 1e3
            row[f"{net}_pct"] = drop / args.supply * 100
            row[f"{net}_at"] = f"{name} ({x:.2f}, {y:.2f})"
        both = max(worst["VDD"][name][0] + worst["VSS"][name][0] for name in members)
        row["both_mv"] = both * 1e3
        row["verdict"] = "PASS" if max(row["VDD_pct"], row["VSS_pct"]) <= args.limit_pct else "FAIL"
        failed |= row["verdict"] == "FAIL"
        rows.append(row)
        if group == "all":
            summary = {net: (row[f"{net}_mv"], row[f"{net}_pct"]) for net in NETS}

    columns = ["group", "cells", "power_mw", "VDD_mv", "VDD_pct", "VSS_mv", "VSS_pct", "both_mv", "verdict",
               "VDD_at", "VSS_at"]
    with open(args.summary, "w") as stream:
        stream.write("\t".join(columns) + "\n")
        for row in rows:
            stream.write("\t".join(f"{row[key]:.3f}" if isinstance(row[key], float) else str(row[key])
                                   for key in columns) + "\n")
    picture(args.picture, worst, regions, args.supply, limit, summary)

    lines = [f"flat static drop of gsu_top, supply {args.supply} V, limit {args.limit_pct:g}% "
             f"({limit * 1e3:.1f} mV) on each net"]
    if args.power_note:
        lines.append(f"powers: {args.power_note}")
    for net in NETS:
        mv, pct = summary[net]
        lines.append(f"{net} worst {mv:.2f} mV ({pct:.2f}%) at {rows[-1][f'{net}_at']}")
    lines.append("both: VDD drop and VSS rise added at one cell, not judged")
    lines.append(f"{'group':10s} {'cells':>7s} {'mW':>8s} {'VDD mV':>8s} {'VDD %':>6s} {'VSS mV':>8s} "
                 f"{'VSS %':>6s} {'both mV':>8s}  verdict")
    for row in rows:
        lines.append(f"{row['group']:10s} {row['cells']:7d} {row['power_mw']:8.2f} {row['VDD_mv']:8.2f} "
                     f"{row['VDD_pct']:6.2f} {row['VSS_mv']:8.2f} {row['VSS_pct']:6.2f} {row['both_mv']:8.2f}  "
                     f"{row['verdict']}")
    lines.append(f"flat_ir: {'FAIL' if failed else 'PASS'}, worst {max(summary.values())[1]:.2f}% "
                 f"against {args.limit_pct:g}%")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
