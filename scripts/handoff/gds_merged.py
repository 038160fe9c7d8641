#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def child_counts(layout, cell):
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="NAME=GDS",
                        help="a block that the top's GDS must hold whole, with the GDS of its own run")
    parser.add_argument("--instances", type=int, action="append", default=[],
                        help="how many instances of each --block the top places")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top_gds)
    failures = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        failures.append(f"top cells {tops}, expected {args.top} alone")
    top = layout.cell(args.top)

    # a master that the stream writer found no layout for is written as an empty cell; cells deeper
    # down come whole from the kit's and the blocks' own GDS, where some are empty by design
    masters = set()
    if top is not None:
        masters.update(top.each_child_cell())
        for block in args.block:
            merged = layout.cell(block.split("=", 1)[0])
            if merged is not None:
                masters.update(merged.each_child_cell())
    for index in sorted(masters):
        cell = layout.cell(index)
        if cell.child_cells() == 0 and not own_shapes(layout, cell):
            failures.append(f"cell {cell.name} is empty: its GDS was not merged")

    for block, count in zip(args.block, args.instances + [None] * len(args.block)):
        name, path = block.split("=", 1)
        merged = layout.cell(name)
        if merged is None:
            failures.append(f"no cell {name} in {args.top_gds}")
            continue
        placed = child_counts(layout, top).get(name, 0) if top is not None else 0
        if count is not None and placed != count:
            failures.append(f"{placed} instances of {name}, expected {count}")
        own = db.Layout()
        own.read(path)
        source = own.cell(name)
        if source is None:
            failures.append(f"no cell {name} in {path}")
            continue
        if own_shapes(own, source) != own_shapes(layout, merged):
            failures.append(f"{name} in {args.top_gds} has other shapes than in {path}")
        if sorted(child_counts(own, source).values()) != sorted(child_counts(layout, merged).values()):
            failures.append(f"{name} in {args.top_gds} places other cells than in {path}")
        shapes = sum(own_shapes(own, source).values())
        print(f"{name}: {placed} instances in {args.top}, {shapes} own shapes and "
              f"{sum(child_counts(own, source).values())} cell instances, the same as in {path}")

    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    print(f"{args.top_gds}: {len(masters)} masters under {args.top} and its blocks, none empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
