"""Crossbar north-south bisection"""

# Reads the graph that place.tcl writes, one line a cell ("cell NAME AREA SIDE") and one a net
# ("net NAME PIN..."), where a pin is a crossbar cell's name or N or S for a fixed pin on that
# side of the row channel. Writes one line a cell with its side, chosen to cut the fewest nets
# across the row channel, with each side's cell area within the given shares.

import argparse
import collections
import heapq


def read_graph(path):
    areas, sides, nets = {}, {}, []
    with open(path) as graph:
        for line in graph:
            words = line.split()
            if words[0] == "cell":
                areas[words[1]] = float(words[2])
                sides[words[1]] = 1 if words[3] == "N" else 0
            elif words[0] == "net":
                nets.append(words[2:])
            else:
                raise SystemExit(f"bisect: line not read: {line.strip()}")
    return areas, sides, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--graph", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--low", type=float, default=0.4)
    parser.add_argument("--high", type=float, default=0.6)
    parser.add_argument("--passes", type=int, default=12)
    options = parser.parse_args()
    areas, side, nets = read_graph(options.graph)
    if not areas or not nets:
        raise SystemExit("bisect: empty graph")

    # Count each net's pins on each side
    def pin_side(pin):
        if pin == "N":
            return 1
        if pin == "S":
            return 0
        return side[pin]

    counts = []
    cell_nets = collections.defaultdict(list)
    for index, pins in enumerate(nets):
        count = [0, 0]
        for pin in pins:
            count[pin_side(pin)] += 1
            if pin in areas:
                cell_nets[pin].append(index)
        counts.append(count)

    def cut():
        return sum(1 for count in counts if count[0] and count[1])

    def gain(cell):
        own = side[cell]
        value = 0
        for index in cell_nets[cell]:
            count = counts[index]
            if count[own] == 1 and count[1 - own] > 0:
                value += 1
            elif count[1 - own] == 0:
                value -= 1
        return value

    def move(cell):
        own = side[cell]
        for index in cell_nets[cell]:
            counts[index][own] -= 1
            counts[index][1 - own] += 1
        side[cell] = 1 - own

    total = sum(areas.values())
    north = sum(area for cell, area in areas.items() if side[cell])
    low, high = options.low * total, options.high * total
    print(f"bisect: {len(areas)} cells, {len(nets)} nets, {cut()} cut at the start", flush=True)

    # Move cells by best gain, then keep the best prefix of the moves
    for number in range(options.passes):
        heap = [(-gain(cell), cell) for cell in areas]
        heapq.heapify(heap)
        locked, moves = set(), []
        total_gain = best_gain = best_length = 0
        while heap:
            negative, cell = heapq.heappop(heap)
            if cell in locked:
                continue
            value = gain(cell)
            if value != -negative:
                heapq.heappush(heap, (-value, cell))
                continue
            change = areas[cell] if side[cell] == 0 else -areas[cell]
            locked.add(cell)
            if not low <= north + change <= high:
                continue
            move(cell)
            north += change
            moves.append(cell)
            total_gain += value
            if total_gain > best_gain:
                best_gain, best_length = total_gain, len(moves)
            for index in cell_nets[cell]:
                for pin in nets[index]:
                    if pin in areas and pin not in locked:
                        heapq.heappush(heap, (-gain(pin), pin))
            if len(moves) - best_length > 1500:
                break
        for cell in reversed(moves[best_length:]):
            north -= areas[cell] if side[cell] else -areas[cell]
            move(cell)
        print(f"bisect: pass {number + 1}, {best_gain} nets fewer cut, {cut()} cut, "
              f"{north / total:.0%} of the area north", flush=True)
        if best_gain <= 0:
            break

    with open(options.output, "w") as output:
        for cell in areas:
            output.write(f"{cell} {'N' if side[cell] else 'S'}\n")


if __name__ == "__main__":
    main()
