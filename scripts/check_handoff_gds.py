#!/usr/bin/env python3
"""Reads the hand-off streams of a block and of the top that holds it, and checks the merge and the top's outline."""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\n", text, re.S | re.M)
    if not found:
        sys.exit(f"{path}: no macro {macro}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found.group(1), re.M)
    if not size:
        sys.exit(f"{path}: macro {macro} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def read(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"{path}: {error}")
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        sys.exit(f"{path}: top cells {names}, not {top} alone")
    return layout


def flat_shapes(layout, cell_index, memo):
    """{(layer, datatype): shapes} of a cell with everything placed in it."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    counts = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index).size()
        if shapes:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = shapes
    children = {}
    for instance in cell.each_inst():
        children[instance.cell_index] = children.get(instance.cell_index, 0) + instance.size()
    for child, copies in children.items():
        for key, shapes in flat_shapes(layout, child, memo).items():
            counts[key] = counts.get(key, 0) + copies * shapes
    memo[cell_index] = counts
    return counts


def outline_faults(path, cell, size, dbu):
    box = cell.bbox()
    expected = db.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
    if box != expected:
        return [f"{path}: {cell.name} spans {cell.dbbox()}, the abstract {size[0]} x {size[1]} um from the origin"]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-gds", required=True)
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--copies", type=int, required=True, help="instances of the block in the top")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    block_size = lef_size(args.block_lef, args.block)
    top_size = lef_size(args.top_lef, args.top)
    faults = []

    # block
    block_layout = read(args.block_gds, args.block)
    block = block_layout.cell(args.block)
    block_shapes = flat_shapes(block_layout, block.cell_index(), {})
    block_instances = block.child_instances()
    del block_layout

    # top
    layout = read(args.top_gds, args.top)
    top = layout.cell(args.top)
    faults += outline_faults(args.top_gds, top, top_size, layout.dbu)
    merged = layout.cell(args.block)
    if merged is None:
        sys.exit(f"{args.top_gds}: no cell {args.block}")

    placements = []
    for parent_index in merged.each_parent_cell():
        parent = layout.cell(parent_index)
        for instance in parent.each_inst():
            if instance.cell_index != merged.cell_index():
                continue
            if parent.name != args.top:
                faults.append(f"{args.top_gds}: {args.block} placed in {parent.name}")
            placements += [instance.bbox()] * instance.size()
    if len(placements) != args.copies:
        faults.append(f"{args.top_gds}: {len(placements)} instances of {args.block}, not {args.copies}")
    for box in placements:
        if not top.bbox().contains(box.p1) or not top.bbox().contains(box.p2):
            faults.append(f"{args.top_gds}: {args.block} at {box} leaves the outline")

    # The block's stream was merged into the top's if the copy there holds the same instances and,
    # flattened, the same shapes on every layer as the block's own stream.
    merged_shapes = flat_shapes(layout, merged.cell_index(), {})
    if merged.child_instances() != block_instances:
        faults.append(f"{args.top_gds}: {args.block} holds {merged.child_instances()} instances, "
                      f"its own stream {block_instances}")
    for key in sorted(set(block_shapes) | set(merged_shapes)):
        if block_shapes.get(key, 0) != merged_shapes.get(key, 0):
            faults.append(f"{args.top_gds}: {args.block} has {merged_shapes.get(key, 0)} shapes on {key[0]}/{key[1]}, "
                          f"its own stream {block_shapes.get(key, 0)}")

    if faults:
        for fault in faults:
            print(f"handoff gds: {fault}")
        sys.exit(f"handoff gds: {len(faults)} faults")

    with open(args.report, "w") as report:
        report.write("stream\tcell\twidth_um\theight_um\tinstances\tshapes\n")
        for path, cell, shapes in ((args.block_gds, args.block, block_shapes),
                                   (args.top_gds, args.block, merged_shapes),
                                   (args.top_gds, args.top, flat_shapes(layout, top.cell_index(), {}))):
            size = block_size if cell == args.block else top_size
            count = len(placements) if path == args.top_gds and cell == args.block else 1
            report.write(f"{path}\t{cell}\t{size[0]}\t{size[1]}\t{count}\t{sum(shapes.values())}\n")
    print(f"handoff gds: {args.block} {block_size[0]} x {block_size[1]} um, {sum(block_shapes.values())} shapes flat, "
          f"placed {len(placements)} times in {args.top} {top_size[0]} x {top_size[1]} um with the same shapes on "
          f"{len(block_shapes)} layers")


if __name__ == "__main__":
    main()
