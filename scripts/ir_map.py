#!/usr/bin/env python3
"""Draw the static drop map of one level from the sign-off run's node voltages.

The die and the boxes of macros and slice instances come from the routed DEF, their sizes from the
LEFs given. The drop of each net is drawn against the level's limit, as in the flat analysis.
"""
import argparse
import math
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_ir_report as flat  # noqa: E402


def fail(message):
    sys.exit(f"ir_map: {message}")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_regions(def_path, sizes, slice_master):
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        fail(f"{def_path} gives no units or die area")
    scale = float(units.group(1))
    regions = {"die": {"die": tuple(int(value) / scale for value in area.groups())}, "slice": {}, "macro": {}}
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (int(x) / scale, int(y) / scale, int(x) / scale + width, int(y) / scale + height)
        kind = "slice" if master == slice_master else "macro"
        regions[kind][name.replace("\\", "")] = box
    return regions


def draw(path, worst, regions, supply, limit_pct, summary, resolution):
    flat.RESOLUTION_UM = resolution
    die = regions["die"]["die"]
    limit = supply * limit_pct / 100
    scale = 2
    margin = 10
    panels = []
    for net in flat.NETS:
        voiced = {name: box for name, box in regions["macro"].items() if name in worst[net]}
        panel = flat.drop_map(worst[net], die, voiced, limit)
        height, width, _ = panel.shape
        for box in regions["macro"].values():
            flat.outline(panel, *flat.pixels(box, die, width, height), (120, 120, 120))
        for name, box in regions["slice"].items():
            left, upper, right, lower = flat.pixels(box, die, width, height)
            flat.outline(panel, left, upper, right, lower, (255, 255, 255))
            flat.text(panel, left + 6, upper + 6, name, 2)
        worst_mv, worst_pct = summary[net]
        title = f"{net} {'DROP' if net == 'VDD' else 'RISE'}, WORST {worst_mv:.2f} MV ({worst_pct:.2f}%)"
        band = np.zeros((7 * scale + 2 * margin, width, 3), dtype=np.uint8)
        flat.text(band, margin, margin, title, scale)
        panels.append(np.concatenate([band, panel]))
    width = panels[0].shape[1]
    legend = np.zeros((7 * scale + 40 + 3 * margin, width, 3), dtype=np.uint8)
    bar_left, bar_right = margin, width - margin
    ramp = flat.colour(np.linspace(0.0, limit, bar_right - bar_left)[None, :].repeat(24, axis=0), limit)
    legend[margin:margin + 24, bar_left:bar_right] = ramp
    label_row = margin + 24 + margin
    flat.text(legend, bar_left, label_row, "0 MV", scale)
    limit_label = f"{limit * 1e3:.1f} MV ({limit_pct:g}% LIMIT)"
    flat.text(legend, bar_right - 6 * scale * len(limit_label), label_row, limit_label, scale)
    flat.write_png(path, np.concatenate([*panels, legend]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir-dir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="abstracts of the macros and slices")
    parser.add_argument("--slice-master", default="gsu_slice")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--resolution", type=float, default=0.5, help="um a pixel")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    regions = read_regions(args.def_path, sizes, args.slice_master)
    worst = {}
    summary = {}
    for net in flat.NETS:
        path = Path(args.ir_dir) / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"{path} is missing")
        worst[net] = flat.read_voltages(path, net, args.supply)
        if not worst[net]:
            fail(f"{path} holds no voltage")
        drop = max(value[0] for value in worst[net].values())
        summary[net] = (drop * 1e3, drop / args.supply * 100)
        print(f"ir map {net}: {len(worst[net])} instances, worst {drop * 1e3:.2f} mV ({drop / args.supply * 100:.2f}%)")

    # a macro that sign-off gave no voltage is drawn as a box only
    if not math.isfinite(args.limit_pct) or args.limit_pct <= 0:
        fail("the limit must be positive")
    draw(args.picture, worst, regions, args.supply, args.limit_pct, summary, args.resolution)
    print(f"ir map: wrote {args.picture}")


if __name__ == "__main__":
    main()
