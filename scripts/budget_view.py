#!/usr/bin/env python3
"""Write a budget view of the partition for the top's layout.

The budget view is the partition's Liberty view of one corner with each late
arc at a budgeted port replaced by the port's budget, so that the top's timing
repair holds the top's side of every partition pin to the budgets of the
partition's constraints instead of to the partition's own slack:

- an input's setup check becomes the period, less the setup uncertainty, the
  budget and the reference register's late clock latency behind the clock
  pin: the top then meets the check exactly when its data settles at the pin
  within the budget after the reference register's clock;
- an output's late clock-to-output arc becomes that latency plus the period,
  less the uncertainty and the budget, divided by the top's late cell derate,
  which the top's timing applies to the arc again: the top then meets its
  capture exactly when it needs the output no earlier than the budget allows.

Early arcs (hold checks, and the clock-to-output groups with an sdf_cond,
which hold the early times), clock-tree arcs, pin capacitances, transitions and
limits are kept as they are, so that hold repair and the clock tree see the
partition itself. A group listed as a known miss gets its budget plus its
allowed overrun. Every budgeted port gets a margin on top.

The reference latency is read from the view's late clock-tree arc at the
clock slew given. The result is written to --out; it is a generated file.
"""

import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"budget view: {message}", file=sys.stderr)
    print("budget view: FAIL", file=sys.stderr)
    sys.exit(1)


def read_clock(sdc_path):
    """Period and setup uncertainty of clk."""
    with open(sdc_path) as stream:
        text = stream.read()
    period = re.search(r"create_clock -name clk -period ([0-9.]+)", text)
    uncertainty = re.search(r"set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]", text)
    if not period or not uncertainty:
        fail(f"no period or setup uncertainty of clk in {sdc_path}")
    return float(period.group(1)), float(uncertainty.group(1))


def read_budgets(sdc_path):
    """Period, setup uncertainty and (direction, pattern, budget) of each group."""
    period, uncertainty = read_clock(sdc_path)
    with open(sdc_path) as stream:
        text = stream.read()
    port_sets = {}
    groups = []
    for line in text.splitlines():
        match = re.match(r'^set (\w+) \[get_ports (?:-filter "direction == (input|output)" )?([^\]\s]+)\]', line)
        if match:
            port_sets[match.group(1)] = match.group(3)
            continue
        match = re.match(r"^set_(input|output)_delay .*-max ([0-9.]+) \$(\w+)$", line)
        if match:
            direction, budget, name = match.groups()
            if name not in port_sets:
                fail(f"the budget line '{line}' names no port set of {sdc_path}")
            groups.append((direction, port_sets[name], float(budget)))
    if not groups:
        fail(f"no port budget in {sdc_path}")
    return period, uncertainty, groups


def read_misses(path):
    """Allowed overrun of each listed group, keyed by (direction, pattern)."""
    misses = {}
    if not path:
        return misses
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^(input|output)\s+(\S+)\s+([0-9.]+)\s+(.+)$", line)
            if not match:
                fail(f"unreadable line in {path}: {line}")
            misses[(match.group(1), match.group(2).rstrip("*"))] = float(match.group(3))
    return misses


def blocks(lines, start):
    """Index one past the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index + 1
    fail(f"group opened on line {start + 1} never closes")


def table_values(lines):
    """Numbers of the first values(...) statement in lines, as rows."""
    text = "".join(lines)
    match = re.search(r"values\((.*?)\);", text, re.S)
    if not match:
        return None
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return [[float(value) for value in row.split(",")] for row in rows]


def index_values(template_lines, template, name):
    match = re.search(rf"{name}\(\"([^\"]*)\"\)", template_lines.get(template, ""))
    if not match:
        return None
    return [float(value) for value in match.group(1).split(",")]


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        low, high = points[index], points[index + 1]
        if at <= high or index == len(points) - 2:
            return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)
    return values[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the partition's Liberty view of one corner")
    parser.add_argument("--sdc", required=True, help="the partition's functional constraints, which hold the budgets")
    parser.add_argument("--misses", default="", help="the grade's list of known port budget misses")
    parser.add_argument("--clock-slew", type=float, required=True, help="clock slew at the partition pin, ps")
    parser.add_argument("--margin", type=float, required=True, help="margin on every budget, ps")
    parser.add_argument("--top-sdc", required=True, help="the top's constraints, which hold its late cell derate")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    period, uncertainty, groups = read_budgets(args.sdc)
    top_period, top_uncertainty = read_clock(args.top_sdc)
    if abs(top_period - period) > 0.01 or abs(top_uncertainty - uncertainty) > 0.01:
        fail(f"clk is {top_period} ps with {top_uncertainty} ps of setup uncertainty in {args.top_sdc} "
             f"and {period} ps with {uncertainty} ps in {args.sdc}")
    with open(args.top_sdc) as stream:
        derates = re.findall(r"^set_timing_derate -late -cell_delay ([0-9.]+)\s*$", stream.read(), re.M)
    if len(derates) != 1:
        fail(f"no single late cell derate in {args.top_sdc}")
    late_derate = float(derates[0])
    misses = read_misses(args.misses)
    with open(args.lib) as stream:
        lines = stream.readlines()

    # Templates by name, for the clock-tree arc's slew index
    templates = {}
    for index, line in enumerate(lines):
        match = re.match(r"\s*lu_table_template\((\w+)\)\s*\{", line)
        if match:
            templates[match.group(1)] = "".join(lines[index:blocks(lines, index)])

    # Reference latency from the late clock-tree arc's rise table
    latency = None
    for index, line in enumerate(lines):
        if "timing_type : max_clock_tree_path" in line:
            for offset in range(index, len(lines)):
                match = re.match(r"\s*cell_rise\((\w+)\)", lines[offset])
                if match:
                    end = blocks(lines, offset)
                    values = table_values(lines[offset:end])
                    if match.group(1) == "scalar" and values is not None and len(values) == 1 and len(values[0]) == 1:
                        # A view of a design without its tree (ideal clock) has no latency
                        latency = values[0][0]
                        break
                    points = index_values(templates, match.group(1), "index_1")
                    if values is None or points is None or len(values) != 1 or len(values[0]) != len(points):
                        fail("the late clock-tree arc's rise table is not one row over its slew index")
                    latency = interpolate(points, values[0], args.clock_slew)
                    break
            break
    if latency is None:
        fail(f"no late clock-tree arc in {args.lib}")

    # Target of each group: its budget, plus its allowed overrun if listed, less the margin
    targets = []
    for direction, pattern, budget in groups:
        allowed = misses.pop((direction, pattern.rstrip("*")), 0.0)
        targets.append((direction, pattern, budget + allowed - args.margin))
    if misses:
        fail(f"listed misses name no budgeted group: {sorted(misses)}")

    def target_of(pin, direction):
        for group_direction, pattern, target in targets:
            if group_direction == direction and fnmatch.fnmatchcase(pin, pattern):
                return target
        return None

    out = []
    counts = {"input": 0, "output": 0}
    pin_name = None
    pin_direction = None
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin_name = match.group(1)
            pin_direction = None
        match = re.match(r"\s*direction : (input|output);", line)
        if match and pin_name is not None:
            pin_direction = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line) and pin_name is not None:
            end = blocks(lines, index)
            group = lines[index:end]
            text = "".join(group)
            kind = re.search(r"timing_type : (\w+);", text)
            kind = kind.group(1) if kind else ""
            target = target_of(pin_name, pin_direction) if pin_direction else None
            value = None
            tables = ()
            if target is not None and kind == "setup_rising" and pin_direction == "input":
                value = period - uncertainty - target - latency
                tables = ("rise_constraint", "fall_constraint")
            elif target is not None and kind == "rising_edge" and pin_direction == "output" and "sdf_cond" not in text:
                value = (latency + period - uncertainty - target) / late_derate
                tables = ("cell_rise", "cell_fall")
            if value is None:
                out.extend(group)
            else:
                counts[pin_direction] += 1
                position = 0
                replaced = 0
                while position < len(group):
                    table = re.match(r"(\s*)(\w+)\((\w+)\)\s*\{", group[position])
                    if table and table.group(2) in tables:
                        stop = position + blocks(group[position:], 0)
                        pad = table.group(1)
                        out.append(f"{pad}{table.group(2)}(scalar) {{\n")
                        out.append(f'{pad}  values("{value:.2f}");\n')
                        out.append(f"{pad}}}\n")
                        position = stop
                        replaced += 1
                        continue
                    out.append(group[position])
                    position += 1
                if replaced != 2:
                    fail(f"{kind} arc of {pin_name} has {replaced} of its two tables")
            index = end
            continue
        out.append(line)
        index += 1

    # Every budgeted group must have changed arcs
    for direction, pattern, target in targets:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in re.findall(r'pin\("([^"]+)"\)', "".join(lines))):
            fail(f"{direction} group {pattern} matches no pin of {args.lib}")
    header = (f"/* Budget view, generated by scripts/budget_view.py from {args.lib} and {args.sdc}:\n"
              f"   period {period:.1f} ps, setup uncertainty {uncertainty:.1f} ps, reference latency {latency:.1f} ps\n"
              f"   at {args.clock_slew:.1f} ps of clock slew, margin {args.margin:.1f} ps, late derate {late_derate};\n"
              f"   {counts['input']} setup checks and {counts['output']} late output arcs at the budgets. */\n")
    with open(args.out, "w") as stream:
        stream.write(header)
        stream.writelines(out)
    for direction, pattern, target in targets:
        print(f"budget view: {direction:6s} {pattern:14s} target {target:6.1f} ps")
    print(f"budget view: reference latency {latency:.1f} ps, {counts['input']} inputs and {counts['output']} outputs "
          f"at their budgets, written to {args.out}")


if __name__ == "__main__":
    main()
