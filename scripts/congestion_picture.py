"""Congestion map picture"""

import argparse
import re
import struct
import sys
import zlib


# Read the congested edges of a global route report
def read_report(path):
    pattern = re.compile(
        r"violation type: (\w+) congestion\n\tsrcs:.*\n"
        r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
        r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    text = open(path).read()
    edges = []
    for match in pattern.finditer(text):
        overflow = int(match.group(4))
        x0, y0, x1, y1 = (float(value) for value in match.group(5, 6, 7, 8))
        edges.append((overflow, (x0 + x1) / 2, (y0 + y1) / 2))
    if text.count("violation type:") != len(edges):
        sys.exit(f"congestion_picture: {path} has lines that could not be read")
    return edges


# Read the die and the partition outlines that the floorplan stage reports
def read_outlines(path):
    text = open(path).read()
    die = re.search(r"grid_memory: die ([\d.]+) x ([\d.]+) um", text)
    if die is None:
        sys.exit(f"congestion_picture: no die size in {path}")
    boxes = [tuple(float(value) for value in match) for match in re.findall(
        r"grid_memory: \S+ +\S+ +\S+ +at \(([\d.]+), ([\d.]+)\) to \(([\d.]+), ([\d.]+)\)", text)]
    if not boxes:
        sys.exit(f"congestion_picture: no partition outlines in {path}")
    return float(die.group(1)), float(die.group(2)), boxes


# Write an RGB picture as a PNG file
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        output.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a global route's overflow over the floorplan")
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--floorplan-log", required=True, help="log of the top's floorplan stage")
    parser.add_argument("--output", required=True, help="PNG file to write")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--bin", type=float, default=3.0, help="bin size in um")
    arguments = parser.parse_args()

    # Sum the overflow in bins
    edges = read_report(arguments.report)
    die_width, die_height, boxes = read_outlines(arguments.floorplan_log)
    print(f"congestion_picture: {len(edges)} congested edges over a {die_width} x {die_height} um die")
    columns = int(die_width / arguments.bin) + 1
    rows = int(die_height / arguments.bin) + 1
    bins = [0] * (columns * rows)
    for overflow, x, y in edges:
        bins[min(rows - 1, int(y / arguments.bin)) * columns + min(columns - 1, int(x / arguments.bin))] += overflow
    peak = max(bins) if edges else 1

    # Paint white, bins in red by overflow, partition outlines in blue
    width = int(die_width * arguments.scale)
    height = int(die_height * arguments.scale)
    pixels = bytearray([255] * (width * height * 3))
    for row in range(height):
        y = (height - 1 - row) / arguments.scale
        for column in range(width):
            x = column / arguments.scale
            value = bins[min(rows - 1, int(y / arguments.bin)) * columns + min(columns - 1, int(x / arguments.bin))]
            if value:
                shade = int(220 * min(1.0, value / (0.5 * peak)))
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes((255, 220 - shade, 220 - shade))
    for x0, y0, x1, y1 in boxes:
        for x in range(int(x0 * arguments.scale), min(width, int(x1 * arguments.scale))):
            for y in (y0, y1):
                row = min(height - 1, height - 1 - int(y * arguments.scale))
                index = (row * width + x) * 3
                pixels[index:index + 3] = bytes((0, 0, 200))
        for y in range(int(y0 * arguments.scale), min(height, int(y1 * arguments.scale))):
            for x in (x0, x1):
                column = min(width - 1, int(x * arguments.scale))
                index = ((height - 1 - y) * width + column) * 3
                pixels[index:index + 3] = bytes((0, 0, 200))
    write_png(arguments.output, width, height, pixels)
    print(f"congestion_picture: wrote {arguments.output}, {width} x {height} pixels, darkest red at {peak} overflow a bin")


if __name__ == "__main__":
    main()
