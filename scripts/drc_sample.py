#!/usr/bin/env python3
"""Which windows of the die the sampled DRC runs covered, and their markers by rule."""

import argparse
import glob
import json
import math
import os
import re
import sys
from collections import Counter

import klayout.db as db

NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")


def small_shapes(path):
    """Extent of a window stream's shapes under 1 um on both sides.

    A window holds every shape that touches it, long straps included, so only small shapes mark
    where it lies."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    left = bottom = math.inf
    right = upper = -math.inf
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            if box.width() < 1 and box.height() < 1:
                left = min(left, box.left)
                bottom = min(bottom, box.bottom)
                right = max(right, box.right)
                upper = max(upper, box.top)
    if left == math.inf:
        sys.exit(f"error: {path} has no small shape to place it by")
    return left, bottom, right, upper


def place_windows(streams, width, height, columns, rows):
    """Grid cell of each window: the cell of its small shapes' midpoint. A window outside the core
    holds only the small shapes of the core's edge, so where two windows fall on one cell, the one
    with the narrower extent moves one cell towards the nearer die edge."""
    extents = {stream: small_shapes(stream) for stream in streams}
    cells = {}
    for stream, (left, bottom, right, upper) in extents.items():
        cells[stream] = (math.floor((left + right) / 2 / width), math.floor((bottom + upper) / 2 / height))
    moved = 0
    taken = {}
    for stream in sorted(streams, key=lambda name: -min(extents[name][2] - extents[name][0],
                                                        extents[name][3] - extents[name][1])):
        cell = cells[stream]
        if cell in taken:
            column, row = cell
            edges = sorted([(column, (column - 1, row)), (columns - 1 - column, (column + 1, row)),
                            (row, (column, row - 1)), (rows - 1 - row, (column, row + 1))])
            free = [other for _, other in edges if other not in taken
                    and 0 <= other[0] < columns and 0 <= other[1] < rows]
            if not free:
                sys.exit(f"error: {stream} falls on grid cell {cell} with {taken[cell]}, and no cell beside it is free")
            cell = free[0]
            moved += 1
        taken[cell] = stream
        cells[stream] = cell
    return set(cells.values()), moved


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="output folders of sign-off runs with a drc check")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    args = parser.parse_args()

    columns, rows = args.grid
    width = args.die[0] / columns
    height = args.die[1] / rows
    covered = set()
    print("run\twindows\tnew windows\tmoved to a free cell\tjudged markers\tstock markers")
    rules = {}
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            sys.exit(f"error: no {report_path}")
        drc = json.load(open(report_path))["checks"].get("drc")
        if not drc:
            sys.exit(f"error: {report_path} has no drc check")
        notes = [NOTE.search(note) for note in drc.get("notes", [])]
        notes = [note for note in notes if note]
        if len(notes) != 1:
            sys.exit(f"error: {report_path} does not say how many windows the deck ran on")
        sampled, total = int(notes[0].group(1)), int(notes[0].group(2))
        if total != columns * rows:
            sys.exit(f"error: {report_path} counts {total} windows, the grid {columns} x {rows}")
        streams = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if len(streams) != sampled:
            sys.exit(f"error: {len(streams)} window streams in {run}, the report says {sampled}")
        cells, moved = place_windows(streams, width, height, columns, rows)
        if len(cells) != len(streams):
            sys.exit(f"error: {run}: {len(streams)} windows on {len(cells)} grid cells")
        new = len(cells - covered)
        covered |= cells

        markers = Counter()
        with open(os.path.join(run, "drc", "violations.txt")) as stream:
            for number, line in enumerate(stream, 1):
                fields = line.split()
                if len(fields) < 5:
                    sys.exit(f"error: {run}/drc/violations.txt line {number} unread: {line.strip()}")
                markers[fields[0]] += 1
        rules[run] = markers
        figures = drc.get("figures", {})
        judged = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if judged is None or stock is None:
            sys.exit(f"error: {report_path} lacks the drc figures")
        if sum(markers.values()) != judged + stock:
            sys.exit(f"error: {run}: {sum(markers.values())} markers listed, the report counts {judged + stock}")
        print(f"{run}\t{len(cells)}\t{new}\t{moved}\t{judged}\t{stock}")
    print(f"union\t{len(covered)} of {columns * rows} ({100.0 * len(covered) / (columns * rows):.1f}%)")

    print("rule\t" + "\t".join(args.runs))
    for rule in sorted(set().union(*rules.values()), key=lambda name: -sum(rules[run][name] for run in args.runs)):
        print(rule + "\t" + "\t".join(str(rules[run][rule]) for run in args.runs))


if __name__ == "__main__":
    main()
