#!/usr/bin/env python3
# Mode constraints for the chip

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Commands that make up a port budget, with the clocks and mode settings they rest on
BUDGET_COMMANDS = (
    "create_clock",
    "set_clock_uncertainty",
    "set_case_analysis",
    "set_driving_cell",
    "set_load",
    "set_input_delay",
    "set_output_delay",
)

SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"

# Stand-in for the sign-off command's SDC procedures
# Outside this project the file is usually missing, and the budgets then count from the clock
# edge at the port, which the README of the views quantifies.
FALLBACK = f"""if {{[file exists {SIGNOFF_PROCEDURES}]}} {{
  source {SIGNOFF_PROCEDURES}
}} else {{
  proc at_mean_arrival {{clock}} {{
    puts "Warning: {SIGNOFF_PROCEDURES} is missing, so the port budgets of $clock count from its edge at the port"
    return [list -clock $clock]
  }}
}}"""

TITLES = {"func": "in the functional mode", "shift": "in scan shift"}


# Tcl lines with their backslash continuations joined
def join_continued(lines):
    joined = []
    pending = ""
    for line in lines:
        if line.endswith("\\"):
            pending += line[:-1].rstrip() + " "
            continue
        joined.append(pending + line if pending else line)
        pending = ""
    if pending:
        joined.append(pending.rstrip())
    return joined


# Blank-separated groups of lines
def sections(lines):
    group = []
    for line in lines:
        if line.strip():
            group.append(line)
        elif group:
            yield group
            group = []
    if group:
        yield group


# Value of an arithmetic Tcl expression of numbers alone
def evaluate(expression):
    if not re.fullmatch(r"[0-9.+\-*/() ]+", expression):
        raise ValueError(f"cannot evaluate {expression}")
    value = eval(expression, {"__builtins__": {}})
    return f"{value:.2f}".rstrip("0").rstrip(".")


# Port base names and directions of one module in a Verilog netlist
def netlist_ports(netlist, module):
    text = Path(netlist).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.MULTILINE)
    if start is None:
        raise ValueError(f"no module {module} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", body, re.MULTILINE):
        ports[name] = direction
    return ports


# Port patterns named by get_ports in one command
def patterns_of(command):
    found = []
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))", command):
        found.extend((braced or bare).split())
    return found


# Ports without an input or output delay, or with one against their direction
def check_budgets(commands, ports, clocks):
    problems = []
    covered = {"set_input_delay": set(), "set_output_delay": set()}
    for command in commands:
        name = command.split()[0]
        if name in covered:
            for pattern in patterns_of(command):
                matched = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
                if not matched:
                    problems.append(f"{pattern} matches no port")
                covered[name].update(matched)
    for port, direction in sorted(ports.items()):
        if port in clocks:
            continue
        wanted = "set_input_delay" if direction == "input" else "set_output_delay"
        other = "set_output_delay" if direction == "input" else "set_input_delay"
        if port not in covered[wanted]:
            problems.append(f"{direction} {port} has no {wanted}")
        if port in covered[other]:
            problems.append(f"{direction} {port} has a {other}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True, help="mode constraints of one level")
    parser.add_argument("--output", required=True)
    parser.add_argument("--design", required=True, help="level name")
    parser.add_argument("--mode", required=True, choices=sorted(TITLES))
    parser.add_argument("--budget", action="store_true", help="keep only the port budgets and what they rest on")
    parser.add_argument("--netlist", help="final netlist, to check that every port has a budget")
    options = parser.parse_args()
    source = Path(options.input)
    lines = join_continued(source.read_text().splitlines())
    if not any(line.startswith(f"source {SIGNOFF_PROCEDURES}") for line in lines):
        print(f"mode_sdc: {source} does not source {SIGNOFF_PROCEDURES}")
        return 1

    # Name the file and its source
    kind = "port budgets" if options.budget else "constraints"
    title = f"{options.design.replace('_', ' ').capitalize()} {kind} {TITLES[options.mode]}"
    output = [f"# {title}", f"# Written by flow/views/mode_sdc.py from {source.as_posix()}."]

    # Copy each section, keeping the budget commands alone for a partition
    # A budget value set in a variable is written out as a number.
    values = {}
    kept = []
    left_out = []
    for group in sections(lines[1:]):
        comments = [line for line in group if line.startswith("#")]
        commands = [line for line in group if not line.startswith("#")]
        result = []
        for command in commands:
            if command.startswith(f"source {SIGNOFF_PROCEDURES}"):
                result.append(FALLBACK)
                continue
            if not options.budget:
                result.append(command)
                continue
            expression = re.fullmatch(r"set (\w+) \[expr \{(.*)\}\]", command)
            if expression:
                values[expression.group(1)] = evaluate(expression.group(2))
                if comments:
                    comments[-1] += f", {values[expression.group(1)]} ps"
                    output.append("")
                    output.extend(comments)
                    comments = []
                continue
            if re.fullmatch(r"set \w+ \[at_mean_arrival \w+\]", command):
                result.append(command)
                continue
            # Leave out a Tcl block, such as the scan flops' case analysis in shift
            if command[0].isspace() or command.split()[0] in ("if", "}"):
                left_out.append("line of a Tcl block")
                continue
            if command.split()[0] in BUDGET_COMMANDS:
                for name, value in values.items():
                    command = command.replace(f"${name}", value)
                result.append(command)
                kept.append(command)
            else:
                left_out.append(command.split()[0])
        if result:
            output.append("")
            output.extend(comments)
            output.extend(result)

    # Report what the budget leaves out
    for name in sorted(set(left_out)):
        print(f"mode_sdc: {options.design} {options.mode}: {left_out.count(name)} {name} left out of the budget")

    # Check every port of the partition against its budget
    if options.budget and options.netlist:
        ports = netlist_ports(options.netlist, options.design)
        clocks = set()
        for command in kept:
            if command.startswith("create_clock"):
                clocks.update(patterns_of(command))
        problems = check_budgets(kept, ports, clocks)
        for problem in problems:
            print(f"mode_sdc: {options.design} {options.mode}: {problem}")
        if problems:
            return 1
        print(f"mode_sdc: {options.design} {options.mode}: every one of {len(ports) - len(clocks)} ports has its budget")

    # Write the constraints
    Path(options.output).write_text("\n".join(output) + "\n")
    print(f"mode_sdc: wrote {options.output} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
