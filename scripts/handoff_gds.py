#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import klayout.db as db


def signature(layout, cell):
    """Shape count on each layer and child count of each cell, in the cell itself."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = Counter(layout.cell(inst.cell_index).name for inst in cell.each_inst())
    return shapes, children


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("tile_gds")
    parser.add_argument("--top", default="saola_dps")
    parser.add_argument("--tile", default="dps_tile")
    parser.add_argument("--copies", type=int, default=12)
    args = parser.parse_args()
    failures = 0

    def verdict(item, passed, detail):
        nonlocal failures
        print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")
        failures += not passed

    top_layout = db.Layout()
    top_layout.read(args.top_gds)
    tile_layout = db.Layout()
    tile_layout.read(args.tile_gds)

    # CELLS OF THE TOP
    tops = [cell.name for cell in top_layout.top_cells()]
    verdict("top_cell", tops == [args.top], f"{args.top_gds} has top cells {tops}, {top_layout.cells()} cells in all")
    top = top_layout.cell(args.top)
    merged = top_layout.cell(args.tile)
    copies = 0
    if top is not None and merged is not None:
        copies = sum(1 for inst in top.each_inst() if inst.cell_index == merged.cell_index())
    verdict("tile_copies", copies == args.copies, f"{copies} instances of {args.tile} in {args.top}, {args.copies} expected")
    if merged is None:
        return 1
    box = merged.bbox()
    dbu = top_layout.dbu
    merged_shapes, merged_children = signature(top_layout, merged)
    verdict("tile_content", bool(merged_shapes) and bool(merged_children),
            f"{args.tile} in the top: {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um, "
            f"{sum(merged_shapes.values())} shapes and {sum(merged_children.values())} cell instances of its own")

    # THE TILE INSIDE AGAINST THE TILE HANDED OVER
    tiles = [cell.name for cell in tile_layout.top_cells()]
    verdict("tile_top_cell", tiles == [args.tile], f"{args.tile_gds} has top cells {tiles}")
    tile = tile_layout.cell(args.tile)
    if tile is None:
        return 1
    tile_shapes, tile_children = signature(tile_layout, tile)
    added = sum((tile_children - merged_children).values())
    removed = sum((merged_children - tile_children).values())
    verdict("tile_same", (merged_shapes, merged_children) == (tile_shapes, tile_children),
            f"the merged tile has {sum(merged_shapes.values())} shapes and {sum(merged_children.values())} instances, "
            f"the hand-off tile {sum(tile_shapes.values())} and {sum(tile_children.values())} "
            f"({added} instances only in the hand-off tile, {removed} only in the merged one)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
