#!/usr/bin/env python3
# Damaged copies of a view

import argparse
import re
import sys
from pathlib import Path


# The abstract without one pin
def remove_lef_pin(text, pin):
    pattern = re.compile(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", re.MULTILINE | re.DOTALL)
    damaged, count = pattern.subn("", text)
    if count != 1:
        raise ValueError(f"pin {pin} found {count} times")
    return damaged


# The timing view with every timing group of one pin removed
def remove_liberty_arcs(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ValueError(f"pin {pin} not found")
    # Find the end of the pin group by its braces
    depth = 0
    end = start
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                end = index
                break
    group = text[start:end]
    kept = []
    removed = 0
    position = 0
    # Drop each timing () group of the pin
    for match in re.finditer(r"\n\s*timing\s*\(\s*\)\s*\{", group):
        if match.start() < position:
            continue
        depth = 0
        for index in range(match.end() - 1, len(group)):
            if group[index] == "{":
                depth += 1
            elif group[index] == "}":
                depth -= 1
                if depth == 0:
                    kept.append(group[position:match.start()])
                    position = index + 1
                    removed += 1
                    break
    kept.append(group[position:])
    if not removed:
        raise ValueError(f"pin {pin} has no timing group")
    return text[:start] + "".join(kept) + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-pin", help="pin to remove from an abstract")
    parser.add_argument("--liberty-pin", help="pin whose arcs to remove from a timing view")
    parser.add_argument("input")
    parser.add_argument("output")
    options = parser.parse_args()
    text = Path(options.input).read_text()
    if options.lef_pin:
        text = remove_lef_pin(text, options.lef_pin)
        print(f"damage: removed pin {options.lef_pin} from {options.output}")
    if options.liberty_pin:
        text = remove_liberty_arcs(text, options.liberty_pin)
        print(f"damage: removed the arcs of {options.liberty_pin} from {options.output}")
    Path(options.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
