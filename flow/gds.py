#!/usr/bin/env python3
# Partition GDS merge

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


# Longest end stub with no extension that the previous point's own extension covers, in DEF
# units: half the narrowest routing width of the kit (18 nm)
STUB_LIMIT = 9

# Point, then a point with an explicit extension of zero that ends the wire
STUB = re.compile(r"\( (\S+) (\S+) \)(\s+)\( (\S+) (\S+) 0 \)(?=\s*(?:NEW\b|;|\+))")


# Half the width of each routing layer in a technology LEF, in DEF units
def routing_half_widths(technology_lef, units):
    half_widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", Path(technology_lef).read_text(), re.MULTILINE | re.DOTALL):
        width = re.search(r"^\s*WIDTH ([0-9.]+) ;", body, re.MULTILINE)
        if re.search(r"TYPE ROUTING", body) and width:
            half_widths[name] = round(float(width.group(1)) * units / 2)
    return half_widths


def drop_short_end_stubs(source, target, technology_lef):
    """Write a copy of a DEF without wire end stubs that a reader would draw short.

    The router ends some wires with a stub of a few nanometres whose end has no extension, such
    as ( 60990 4815 ) ( 60993 4815 0 ). The database extends the wire's last full segment by half
    its width beyond 60990, but KLayout applies the zero extension to the whole path's end, so
    the GDS lost those few nanometres of metal at five flop pins of the transfer unit. Without
    the stub the wire ends at the previous point with its normal extension, which covers the
    stub. A stub that stands alone as a segment has no previous point, and without its end it
    would be a single point, which the reader draws as nothing. It is written instead as a
    rectangle at its first point, with that point's extension of half the width and none at the
    end, the shape that the database holds. Returns the copy's path, or the source when nothing
    was changed.
    """
    text = source.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units is None:
        raise ValueError(f"{source} gives no distance units")
    half_widths = routing_half_widths(technology_lef, int(units.group(1)))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        return source
    dropped = 0
    rewritten = 0

    def replace(match):
        nonlocal dropped, rewritten
        x0, y0, space, x1, y1 = match.groups()
        dx = 0 if x1 == "*" else abs(int(x1) - int(x0)) if x0 != "*" else None
        dy = 0 if y1 == "*" else abs(int(y1) - int(y0)) if y0 != "*" else None
        if dx is None or dy is None or dx + dy > STUB_LIMIT:
            return match.group(0)

        # Draw a stand-alone stub as the rectangle that it stands for
        alone = re.search(r"(?:NEW|ROUTED|FIXED|COVER) (\S+) $", match.string[max(0, match.start() - 40):match.start()])
        if alone:
            half = half_widths[alone.group(1)]
            if dx:
                step = int(x1) - int(x0)
                left, right = (-half, step) if step > 0 else (step, half)
                box = (left, -half, right, half)
            else:
                step = int(y1) - int(y0)
                low, high = (-half, step) if step > 0 else (step, half)
                box = (-half, low, half, high)
            rewritten += 1
            return f"( {x0} {y0} ) RECT ( {' '.join(str(value) for value in box)} )"
        dropped += 1
        return f"( {x0} {y0} )"

    nets = STUB.sub(replace, text[start:end])
    print(f"gds: {dropped} wire end stubs of at most {STUB_LIMIT} DEF units without extension dropped, "
          f"{rewritten} stand-alone ones drawn as rectangles")
    if not dropped and not rewritten:
        return source
    target.write_text(text[:start] + nets + text[end:])
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--technology", required=True, help="kit KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="LEF files, technology first")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts to merge")
    parser.add_argument("--block", action="append", default=[], help="layout of a hardened block, whose copies of the kit's cells give way to the kit's")
    parser.add_argument("--empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    output = Path(options.output)

    # Write a run-time copy of the technology with absolute LEF paths
    # The kit's file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere
    # then loses its vias with only a warning.
    text = Path(options.technology).read_text()
    lefs = "".join(f"<lef-files>{Path(lef).resolve()}</lef-files>" for lef in options.lef)
    text = re.sub(r"<lef-files>.*?</lef-files>", lambda match: lefs, text, count=1)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{Path(options.technology).resolve().parent}</base-path>", text)
    technology_copy = output.with_suffix(".lyt")
    technology_copy.write_text(text)
    print(f"gds: technology copy {technology_copy}")

    # Read the DEF with the LEFs
    technology = db.Technology()
    technology.load(str(technology_copy))
    layout = db.Layout()
    def_copy = output.with_name(f"{output.stem}_stream.def")
    def_file = drop_short_end_stubs(Path(options.def_file), def_copy, options.lef[0])
    layout.read(str(def_file), technology.load_layout_options)
    if def_file == def_copy:
        def_copy.unlink()
    top = layout.cell(options.top)
    if top is None:
        print(f"gds: no cell {options.top} in {options.def_file}")
        return 1

    # Count the vias, which a DEF loses when the LEFs were not found
    vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
    print(f"gds: {options.def_file} read with {vias} via cells")
    if vias == 0:
        print("gds: the DEF has no via, so its LEFs were not read")
        return 1

    # Empty the cells that the kit's layouts replace
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for gds in options.gds:
        print(f"gds: merging {gds}")
        layout.read(gds)
    top_cells = {cell.name for cell in layout.each_cell()}

    # Merge each hardened block
    # Its own copies of the kit's cells are emptied, so that the kit's layouts stand alone, and
    # its other cells (vias of its own DEF) that share a name with one of the top's are renamed.
    for gds in options.block:
        block = db.Layout()
        block.read(gds)
        block_top = block.top_cell()
        renamed = 0
        for cell in block.each_cell():
            if cell.cell_index() == block_top.cell_index():
                continue
            if cell.name in top_cells and not cell.name.startswith("VIA"):
                cell.clear()
            elif layout.has_cell(cell.name):
                cell.name = f"{block_top.name}_{cell.name}"
                renamed += 1
        block_copy = output.with_name(f"{output.stem}_{block_top.name}.gds")
        block.write(str(block_copy))
        print(f"gds: merging block {block_top.name} from {gds}, {renamed} of its cells renamed")
        layout.read(str(block_copy))
        block_copy.unlink()

    # Copy the design's tree alone into a new layout
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(options.top)
    merged_top.copy_tree(layout.cell(options.top))

    # Fail on a cell without a layout, other than the allowed ones
    allowed = re.compile(options.empty) if options.empty else None
    errors = 0
    for cell in merged.each_cell():
        if cell.is_empty():
            if allowed is not None and allowed.match(cell.name):
                print(f"gds: {cell.name} has no layout and stays empty, as allowed")
            else:
                print(f"gds: ERROR {cell.name} has no layout")
                errors += 1
        elif cell.name != options.top and cell.parent_cells() == 0:
            print(f"gds: ERROR orphan cell {cell.name}")
            errors += 1
    if errors:
        return 1

    # Write the stream
    merged.write(str(output))
    print(f"gds: wrote {output} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
