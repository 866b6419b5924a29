#!/usr/bin/env python3
# Hand-off views guide

import argparse
import subprocess
import sys
from pathlib import Path

CORNERS = {"SS": "0.63 V, 100 C", "TT": "0.70 V, 25 C", "FF": "0.77 V, 0 C"}
MODES = {"func": "functional mode", "shift": "scan shift"}
TITLES = {"grid_memory": "the top", "bank_tile": "the bank tile", "transfer_unit": "the transfer unit"}


# What one file of a level holds
def describe(level, name):
    stem = name.rsplit(".", 1)[0]
    suffix = name.rsplit(".", 1)[1]
    if suffix == "gds":
        if level == "grid_memory":
            return "layout, merged with one cell for each partition master and the kit's cells"
        return "layout with the kit's cells (the memory macros stay empty cells)"
    if suffix == "lef":
        if level == "grid_memory":
            return "abstract, with M1 to M7 blocked but for the pin openings and the supplies on the M8 and M9 straps"
        return "abstract, with obstructions along the wires on M1 to M6 and the supplies on M6"
    if suffix == "lib":
        corner = stem.rsplit("_", 1)[1]
        return f"timing view at {corner}, {CORNERS[corner]}"
    if suffix == "v":
        return "netlist, without fillers, taps and decaps"
    if suffix == "spef":
        return "parasitics of the routed layout, for every corner"
    if suffix == "sdc":
        mode = stem.split("_")[-2] if stem.endswith("_budget") else stem.split("_")[-1]
        if stem.endswith("_budget"):
            return f"port budgets that the top gives it in {MODES[mode]}"
        return f"constraints in {MODES[mode]}, with the port budgets"
    return "other"


# A simple reStructuredText table
def table(rows, headings):
    widths = [max(len(heading), *(len(row[index]) for row in rows)) for index, heading in enumerate(headings)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(heading.ljust(width) for heading, width in zip(headings, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--source", action="append", required=True, help="level and its build folder, as LEVEL=FOLDER")
    options = parser.parse_args()
    views = Path(options.views)
    sources = dict(entry.split("=", 1) for entry in options.source)
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()

    lines = [
        "=======================",
        "Grid memory chip views",
        "=======================",
        "",
        "This folder holds the views of ``grid_memory`` for the chip. The top holds four",
        "``bank_tile`` copies and one ``transfer_unit``. You place and time ``grid_memory`` from its",
        "own folder. The partitions' folders are there for checks inside the block, such as a flat",
        "timing run from the netlists.",
        "",
        "``make views`` wrote the folder with the rules in ``flow/views.mk``, and",
        f"``flow/views/readme.py`` wrote this guide, at commit ``{commit}``. Each level's build folder",
        "can be named on the command line, such as",
        "``make views TRANSFER_UNIT_BUILD=build/backup/transfer_unit_1225``.",
        "",
        "You check the views with ``make views-check``, which reads every abstract, timing view and",
        "constraint file back and also shows that damaged copies fail. The folders ``work``, ``logs``,",
        "``hash`` and ``test`` hold the raw abstract, the run logs, the checksums of the sources and",
        "the test's damaged copies. They are not part of the views.",
        "",
        "Sources",
        "=======",
        "",
        "Each level's views come from its final layout in the folder below.",
        "",
    ]
    lines += table([(f"``{level}``", f"``{folder}``") for level, folder in sources.items()], ["level", "folder"])

    # List the files of each level
    for level in sources:
        folder = views / level
        files = sorted(path.name for path in folder.iterdir() if path.is_file())
        if not files:
            print(f"readme: {folder} holds no file")
            return 1
        heading = f"Views of {TITLES[level]}, ``{level}``"
        lines += ["", heading, "=" * len(heading), ""]
        rows = [(f"``{level}/{name}``", describe(level, name)) for name in files]
        lines += table(rows, ["file", "content"])

    # Give the mean clock arrivals
    arrivals = []
    for corner in CORNERS:
        record = views / "work" / f"clock_arrival_{corner}.txt"
        if record.exists():
            for line in record.read_text().splitlines():
                clock, corner_name, mean = line.split()
                arrivals.append((f"``{clock}``", corner_name, mean))
    lines += [
        "",
        "Timing",
        "======",
        "",
        "The timing views count every arc from the clock ports and include the clock trees' insertion",
        "delay. They were written with the test inputs free, so that the scan paths keep their arcs.",
        "Each corner's view is a library of its own, such as ``grid_memory_SS``. The views give",
        "``VDD`` and ``VSS`` as plain inputs without arcs, and the inputs that the design ignores,",
        "such as ``ahb_hprot``, have no arc either (``tests/views/arc_exceptions.txt`` lists them).",
        "",
        "The kit has one set of extraction rules, so one SPEF file serves the slow, typical and fast",
        "corners. The memory macros have only a typical timing view, which every corner of the block",
        "uses, so the macros' paths are estimates at SS and FF.",
        "",
        "The constraint files count each port budget from the mean clock arrival at the registers,",
        "which ``at_mean_arrival`` of the sign-off command's SDC procedures finds in the netlist once",
        "the clocks are propagated. Set ``::clock_tree_built`` to 1 before you read a file, as the flow",
        "does. Where those procedures are missing, the budgets count from the clock edge at the port,",
        "and you add the mean arrival to an input budget and take it from an output budget. The table",
        "gives the top's mean arrivals, and a partition's come from its own final layout.",
        "",
    ]
    if arrivals:
        lines += table(arrivals, ["clock", "corner", "mean arrival (ps)"])
    lines += [
        "",
        "A partition's budget files hold its clock, its mode settings, the drive and load of every",
        "port and its input and output delays, as the partition's own constraints state them. The",
        "top takes 60% of the clock period outside every partition port, in both modes.",
        "",
    ]

    # Write the guide
    readme = views / "README.rst"
    readme.write_text("\n".join(lines))
    print(f"readme: wrote {readme}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
