#!/usr/bin/env python3
# Top abstract for the chip

import argparse
import sys
from pathlib import Path

# Layers blocked over the whole die and layers of the supply pins
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]


# Routing pitch of each metal layer in the technology LEF, in microns
def layer_pitches(tech_lef):
    pitches = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer and layer not in pitches:
            pitches[layer] = max(float(value) for value in words[1:] if value != ";")
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return pitches


# Split a one-macro abstract into header, pins, obstructions and footer
def parse_macro(lines):
    header, pins, footer = [], [], []
    obstructions = {}
    state = "header"
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if state == "header":
            if words[:1] == ["PIN"]:
                state = "pin"
                pin = {"name": words[1], "lines": [line], "shapes": [], "supply": False}
            else:
                header.append(line)
        elif state == "pin":
            pin["lines"].append(line)
            if words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
                pin["supply"] = True
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if words[:1] == ["RECT"]:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            if words[:2] == ["END", pin["name"]]:
                pins.append(pin)
                state = "between"
        elif state == "between":
            if words[:1] == ["PIN"]:
                state = "pin"
                pin = {"name": words[1], "lines": [line], "shapes": [], "supply": False}
            elif words[:1] == ["OBS"]:
                state = "obstructions"
            else:
                footer.append(line)
        elif state == "obstructions":
            if words[:1] == ["END"]:
                state = "footer"
            elif words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            footer.append(line)
    return header, pins, obstructions, footer


# Boxes less one hole, as boxes
def subtract(boxes, hole):
    hx0, hy0, hx1, hy1 = hole
    result = []
    for box in boxes:
        x0, y0, x1, y1 = box
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            result.append(box)
            continue
        # Keep the strips below and above the hole, then left and right of it
        if hy0 > y0:
            result.append((x0, y0, x1, hy0))
        if hy1 < y1:
            result.append((x0, hy1, x1, y1))
        middle_y0, middle_y1 = max(y0, hy0), min(y1, hy1)
        if hx0 > x0:
            result.append((x0, middle_y0, hx0, middle_y1))
        if hx1 < x1:
            result.append((hx1, middle_y0, x1, middle_y1))
    return result


# Join boxes that share a whole side, until none do
def merge(boxes):
    boxes = sorted(set(boxes))
    joined = True
    while joined:
        joined = False
        # Join boxes stacked on the same columns, then boxes side by side on the same rows
        for axis in (0, 1):
            keyed = {}
            for box in boxes:
                span = (box[0], box[2]) if axis == 0 else (box[1], box[3])
                keyed.setdefault(span, []).append(box)
            result = []
            for span, group in keyed.items():
                group.sort(key=lambda box: box[1] if axis == 0 else box[0])
                current = group[0]
                for box in group[1:]:
                    if axis == 0 and box[1] == current[3]:
                        current = (current[0], current[1], current[2], box[3])
                        joined = True
                    elif axis == 1 and box[0] == current[2]:
                        current = (current[0], current[1], box[2], current[3])
                        joined = True
                    else:
                        result.append(current)
                        current = box
                result.append(current)
            boxes = sorted(result)
    return boxes


# Supply straps of each net from the list that flow/views/top.tcl writes
def read_straps(file):
    straps = {}
    for line in Path(file).read_text().splitlines():
        words = line.split()
        if len(words) == 6:
            straps.setdefault(words[0], []).append((words[1], tuple(float(value) for value in words[2:6])))
    return straps


# LEF line of one rectangle, in microns
def rect_line(box):
    return "        RECT  %s ;" % " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="abstract from write_abstract_lef -bloat_occupied_layers")
    parser.add_argument("--straps", required=True, help="M8 and M9 supply straps listed by flow/views/top.tcl")
    parser.add_argument("--tech-lef", required=True, help="kit technology LEF, for the layer pitches")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    # Read the raw abstract
    lines = Path(options.input).read_text().splitlines()
    header, pins, obstructions, footer = parse_macro(lines)
    size = next((line for line in header if line.split()[:1] == ["SIZE"]), None)
    if size is None:
        print(f"abstract_lef: no SIZE in {options.input}")
        return 1
    words = size.split()
    die = (0.0, 0.0, float(words[1]), float(words[3]))
    pitches = layer_pitches(options.tech_lef)
    print(f"abstract_lef: {len(pins)} pins, die {die[2]} x {die[3]} um")

    # Make the supply pins from the M8 and M9 straps
    # The raw abstract's supply pins are the M1 and M2 followpins of the top's rows and the M8
    # straps' ends at the west edge. The chip joins the supplies on the whole upper straps.
    straps = read_straps(options.straps)
    output_pins = []
    for pin in pins:
        if not pin["supply"]:
            output_pins.extend(pin["lines"])
            continue
        kept = [shape for shape in straps.get(pin["name"], []) if shape[0] in SUPPLY_LAYERS]
        if not kept or {layer for layer, box in kept} != set(SUPPLY_LAYERS):
            print(f"abstract_lef: supply pin {pin['name']} lacks straps on {' or '.join(SUPPLY_LAYERS)}")
            return 1
        head = [line for line in pin["lines"] if line.split()[:1] in (["PIN"], ["DIRECTION"], ["USE"])]
        output_pins.extend(head)
        output_pins.append("    PORT")
        for layer in SUPPLY_LAYERS:
            layer_shapes = [box for shape_layer, box in kept if shape_layer == layer]
            if layer_shapes:
                output_pins.append(f"      LAYER {layer} ;")
                output_pins.extend(rect_line(box) for box in layer_shapes)
        output_pins.append("    END")
        output_pins.append(f"  END {pin['name']}")
        print(f"abstract_lef: supply pin {pin['name']} with {len(kept)} shapes on M8 and M9")

    # Block M1 to M7 over the whole die, less a pitch around each signal pin
    # A full obstruction over a pin on its own layer leaves the chip's router no access to it.
    output_obstructions = ["  OBS"]
    for layer in BLOCKED_LAYERS:
        if layer not in obstructions:
            print(f"abstract_lef: the raw abstract has no obstruction on {layer}")
            return 1
        margin = pitches[layer]
        boxes = [die]
        holes = 0
        for pin in pins:
            if pin["supply"]:
                continue
            for shape_layer, (x0, y0, x1, y1) in pin["shapes"]:
                if shape_layer == layer:
                    hole = (max(die[0], x0 - margin), max(die[1], y0 - margin), min(die[2], x1 + margin), min(die[3], y1 + margin))
                    boxes = subtract(boxes, hole)
                    holes += 1
        output_obstructions.append(f"    LAYER {layer} ;")
        boxes = merge(boxes)
        output_obstructions.extend(rect_line(box) for box in boxes)
        print(f"abstract_lef: {layer} blocked in {len(boxes)} rectangles around {holes} pin openings")
    output_obstructions.append("  END")
    dropped = sorted(set(obstructions) - set(BLOCKED_LAYERS))
    print(f"abstract_lef: obstructions left out on {' '.join(dropped)}")

    # Write the abstract
    title = [f"# Grid memory abstract, written by flow/views/abstract_lef.py from {options.input}"]
    text = "\n".join(title + header + output_pins + output_obstructions + footer) + "\n"
    Path(options.output).write_text(text)
    print(f"abstract_lef: wrote {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
