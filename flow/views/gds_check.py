#!/usr/bin/env python3
# Hand-off GDS check

import argparse
import re
import sys

import klayout.db as db


# Shape count of each layer in a cell and the cells below it
def layer_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = 0
        shapes = cell.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            info = layout.get_info(index)
            counts[f"{info.layer}/{info.datatype}"] = count
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="expected top cell")
    parser.add_argument("--block", action="append", default=[], help="partition master and its copy count, as NAME=COUNT")
    parser.add_argument("--match", action="append", default=[], help="partition master and the GDS it must match, as NAME=FILE")
    options = parser.parse_args()

    # Read the stream
    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds_check: {options.gds} has {layout.cells()} cells, top cells {' '.join(tops)}")
    errors = []
    if tops != [options.top]:
        errors.append(f"top cells are {tops}, not only {options.top}")
    top = layout.cell(options.top)

    # Check one cell per partition master, with its copies and its layout
    # A second cell of a master, such as bank_tile$1 from a merge that renamed a clash, would
    # hold a different layout from the one that the abstract describes.
    for entry in options.block:
        name, count = entry.split("=")
        variants = [cell.name for cell in layout.each_cell() if re.fullmatch(rf"{re.escape(name)}(\W.*|_\d+)?", cell.name)]
        if variants != [name]:
            errors.append(f"{name} has the cells {variants}, not one")
            continue
        cell = layout.cell(name)
        copies = 0
        if top is not None:
            for instance in top.each_inst():
                if instance.cell_index == cell.cell_index():
                    copies += instance.size()
        if copies != int(count):
            errors.append(f"{name} is placed {copies} times in {options.top}, not {count}")
        box = cell.dbbox()
        if cell.is_empty() or box.empty():
            errors.append(f"{name} has no layout")
        print(f"gds_check: {name} is one cell of {box.width():.3f} x {box.height():.3f} um, with {copies} of {count} copies placed")

    # Compare each partition cell with the partition's own layout
    # A partition rebuilt after the top's merge leaves the top with the old layout, which no
    # longer matches the partition's views.
    for entry in options.match:
        name, file = entry.split("=", 1)
        cell = layout.cell(name)
        if cell is None:
            errors.append(f"{name} is not in {options.gds}")
            continue
        own = db.Layout()
        own.read(file)
        own_top = own.top_cell()
        merged_counts = layer_counts(layout, cell)
        own_counts = layer_counts(own, own_top)
        differing = sorted(layer for layer in set(merged_counts) | set(own_counts) if merged_counts.get(layer) != own_counts.get(layer))
        if differing or cell.dbbox() != own_top.dbbox():
            errors.append(f"{name} in {options.gds} differs from {file} on layers {' '.join(differing) or 'none'}, "
                          f"so rebuild the top's GDS or name the partition's build folder that the top was merged from")
        else:
            print(f"gds_check: {name} matches {file} on {len(own_counts)} layers, {sum(own_counts.values())} shapes")

    # Report the verdict
    for error in errors:
        print(f"gds_check: FAIL {error}")
    if errors:
        return 1
    print(f"gds_check: {options.gds} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
