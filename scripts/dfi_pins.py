#!/usr/bin/env python3
# DFI pin table from the routed DEF

import argparse
import os
import re
import sys

# DFI ports and their widths
DFI_PORTS = {
    "dfi_address_p0": 14, "dfi_address_p1": 14,
    "dfi_cs_p0": 1, "dfi_cs_p1": 1,
    "dfi_wrdata_p0": 80, "dfi_wrdata_p1": 80,
    "dfi_wrdata_en_p0": 1, "dfi_wrdata_en_p1": 1,
    "dfi_rddata_p0": 80, "dfi_rddata_p1": 80,
    "dfi_rddata_valid_p0": 1, "dfi_rddata_valid_p1": 1,
}
CLOCK_PORTS = ("clk", "rst_n")
LANE_PORTS = ("dfi_wrdata_p0", "dfi_wrdata_p1", "dfi_rddata_p0", "dfi_rddata_p1")
LANE_WIDTH = 8
BEAT_WIDTH = 40
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
BIT_NAME = re.compile(r"^(.*)\[(\d+)\]$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class DefError(Exception):
    pass


def split_name(name):
    """Return the port name and bit index of a pin, the index None for a scalar."""
    match = BIT_NAME.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def number(token, line_number, what):
    if not NUMBER.match(token):
        raise DefError(f"line {line_number}: can't read {what} from '{token}'")
    return float(token)


def point_list(tokens, line_number, what):
    """Read '( x y ) ( x y ) ...' into a list of points."""
    points = []
    index = 0
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"line {line_number}: can't read a point of {what}")
        points.append((number(tokens[index + 1], line_number, what), number(tokens[index + 2], line_number, what)))
        index += 4
    if not points:
        raise DefError(f"line {line_number}: no point in {what}")
    return points, index


def orient(x, y, orientation, line_number):
    """Turn a shape offset by a pin's orientation."""
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }
    if orientation not in turns:
        raise DefError(f"line {line_number}: unknown orientation '{orientation}'")
    return turns[orientation]


def parse_pin(tokens, line_number):
    """Read one PINS statement: name, direction, and the first port's layer, shape and place."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"line {line_number}: a pin statement does not start with '- name'")
    pin = {"name": tokens[1], "line": line_number, "direction": None, "layer": None, "box": None,
           "location": None, "orientation": None}
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise DefError(f"line {line_number}: pin {pin['name']} ends after '+'")
        key = tokens[index + 1]
        if key == "PORT" and pin["location"] is not None:
            break
        if key == "DIRECTION":
            if index + 2 >= len(tokens):
                raise DefError(f"line {line_number}: pin {pin['name']} has no direction after DIRECTION")
            pin["direction"] = tokens[index + 2]
            index += 3
        elif key == "LAYER" and pin["layer"] is None:
            if index + 2 >= len(tokens):
                raise DefError(f"line {line_number}: pin {pin['name']} has no layer name")
            pin["layer"] = tokens[index + 2]
            offset = index + 3
            while offset + 1 < len(tokens) and tokens[offset] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                offset += 2
            points, used = point_list(tokens[offset:], line_number, f"the shape of pin {pin['name']}")
            if len(points) != 2:
                raise DefError(f"line {line_number}: the shape of pin {pin['name']} is not a rectangle")
            pin["box"] = points
            index = offset + used
        elif key in ("PLACED", "FIXED", "COVER") and pin["location"] is None:
            points, used = point_list(tokens[index + 2:], line_number, f"the place of pin {pin['name']}")
            if index + 2 + used >= len(tokens):
                raise DefError(f"line {line_number}: pin {pin['name']} has no orientation")
            pin["location"] = points[0]
            pin["orientation"] = tokens[index + 2 + used]
            index += 3 + used
        else:
            index += 2
    return pin


def read_def(path):
    """Return the DEF's units, die box and pins, reading up to the end of PINS."""
    units = None
    die = None
    pins = []
    in_pins = False
    statement = []
    start_line = 0
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                        raise DefError(f"line {line_number}: can't read UNITS")
                    units = number(words[3], line_number, "the units")
                elif words[0] == "DIEAREA":
                    points, _ = point_list(words[1:], line_number, "DIEAREA")
                    if len(points) < 2:
                        raise DefError(f"line {line_number}: DIEAREA has fewer than two points")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "PINS":
                    in_pins = True
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if words[:2] == ["END", "PINS"]:
                if statement:
                    raise DefError(f"line {start_line}: pin statement without ';'")
                in_pins = False
                break
            if not statement:
                start_line = line_number
            for word in words:
                if word == ";":
                    pins.append(parse_pin(statement, start_line))
                    statement = []
                    start_line = line_number
                else:
                    statement.append(word)
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError("no DIEAREA line")
    if in_pins:
        raise DefError("PINS section has no END PINS")
    if not pins:
        raise DefError("no PINS section")
    return units, die, pins


def group_of(port, bit):
    """Name the row group of a pin: its byte lane, the command group or the reset."""
    if port in LANE_PORTS:
        return str(bit % BEAT_WIDTH // LANE_WIDTH)
    if port == "rst_n":
        return "reset"
    if port in DFI_PORTS or port == "clk":
        return "command"
    return "other"


def west_pins(units, die, pins):
    """Check every DFI bit, clk and rst_n for a placed west-edge pin, and return the west column."""
    by_name = {pin["name"]: pin for pin in pins}
    expected = list(CLOCK_PORTS)
    for port, width in DFI_PORTS.items():
        expected += [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
    missing = [name for name in expected if name not in by_name]
    if missing:
        raise DefError(f"DFI port bits without a pin in the DEF ({len(missing)}): {', '.join(missing[:8])}")
    extra = [pin["name"] for pin in pins
             if pin["name"].startswith("dfi_") and pin["name"] not in set(expected)]
    if extra:
        raise DefError(f"DEF has DFI pins the interface does not define: {', '.join(extra[:8])}")

    column = []
    for pin in pins:
        name = pin["name"]
        if pin["location"] is None:
            if name in expected:
                raise DefError(f"line {pin['line']}: pin {name} is not placed")
            continue
        if pin["layer"] is None or pin["box"] is None:
            raise DefError(f"line {pin['line']}: placed pin {name} has no layer shape")
        if pin["direction"] not in DIRECTIONS:
            raise DefError(f"line {pin['line']}: pin {name} has no readable direction")
        (low_x, low_y), (high_x, high_y) = pin["box"]
        corners = [orient(x, y, pin["orientation"], pin["line"]) for x, y in ((low_x, low_y), (high_x, high_y))]
        left = pin["location"][0] + min(x for x, _ in corners)
        centre_x = pin["location"][0] + sum(x for x, _ in corners) / 2
        centre_y = pin["location"][1] + sum(y for _, y in corners) / 2
        on_west = left == die[0]
        if name in expected and not on_west:
            raise DefError(f"line {pin['line']}: pin {name} is not on the west edge")
        if not on_west:
            continue
        port, bit = split_name(name)
        column.append({"name": name, "port": port, "bit": bit, "group": group_of(port, bit),
                       "direction": DIRECTIONS[pin["direction"]], "layer": pin["layer"],
                       "x": round(centre_x - die[0]) / units, "y": round(centre_y - die[1]) / units,
                       "dbu_y": round(centre_y)})
    column.sort(key=lambda pin: pin["dbu_y"])
    return column


def runs_of(column):
    """Group the west column, south to north, into runs of one port slice at one pitch."""
    runs = []
    for pin in column:
        last = runs[-1] if runs else None
        if last and last[-1]["bit"] is not None and pin["bit"] is not None and all(
                last[-1][key] == pin[key] for key in ("port", "group", "direction", "layer")):
            step = pin["bit"] - last[-1]["bit"]
            pitch = pin["dbu_y"] - last[-1]["dbu_y"]
            if len(last) == 1 and step in (1, -1):
                last.append(pin)
                continue
            if len(last) > 1 and step == last[1]["bit"] - last[0]["bit"] \
                    and pitch == last[1]["dbu_y"] - last[0]["dbu_y"]:
                last.append(pin)
                continue
        runs.append([pin])
    return runs


def um(value):
    return f"{value:.3f}"


def write_table(path, source, units, die, column, runs):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    pitches = {b["dbu_y"] - a["dbu_y"] for a, b in zip(column, column[1:])}
    layers = sorted({pin["layer"] for pin in column})
    clock = next(pin for pin in column if pin["name"] == "clk")
    span = column[-1]["y"] - column[0]["y"]
    pitch_text = " and ".join(um(pitch / units) for pitch in sorted(pitches))
    xs = sorted({pin["x"] for pin in column})
    x_text = f"x = {um(xs[0])} um" if len(xs) == 1 else f"x = {um(xs[0])} to {um(xs[-1])} um"
    lines = [
        f".. Generated by scripts/dfi_pins.py from the routed DEF {source}.",
        "   Do not edit by hand: run make dfi-pins to regenerate it.",
        "",
        f"The die is {um(width)} um by {um(height)} um. Its west edge holds {len(column)} pins in one column "
        f"on {', '.join(layers)} at {x_text} and {pitch_text} um pitch, from "
        f"y = {um(column[0]['y'])} um to y = {um(column[-1]['y'])} um, a span of {um(span)} um, with "
        f"``clk`` at y = {um(clock['y'])} um. Offsets are those of each pin shape's centre from the "
        "die's south-west corner.",
        "",
        ".. list-table:: West edge, south to north",
        "   :header-rows: 1",
        "",
        "   * - Lane",
        "     - Signal",
        "     - Bits, south to north",
        "     - Direction",
        "     - Layer",
        "     - Pitch (um)",
        "     - First pin x, y (um)",
        "     - Last pin x, y (um)",
    ]
    for run in runs:
        first = run[0]
        last = run[-1]
        if first["bit"] is None:
            bits = ""
        elif len(run) == 1:
            bits = str(first["bit"])
        else:
            bits = f"{first['bit']} to {last['bit']}"
        pitch = um((run[1]["dbu_y"] - first["dbu_y"]) / units) if len(run) > 1 else ""
        lines += [
            f"   * - {first['group']}",
            f"     - ``{first['port']}``",
            f"     - {bits}",
            f"     - {first['direction']}",
            f"     - {first['layer']}",
            f"     - {pitch}",
            f"     - {um(first['x'])}, {um(first['y'])}",
            f"     - {um(last['x'])}, {um(last['y'])}",
        ]
    with open(path, "w") as stream:
        stream.write("\n".join(line.rstrip() for line in lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the DFI pin table of the integration notes from a routed DEF.")
    parser.add_argument("def_file", nargs="?", default="build/dte_top/6_final.def", help="routed DEF of dte_top")
    parser.add_argument("--out", default="doc/dfi_pins.rst", help="generated table")
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        print(f"dfi_pins: FAIL: no DEF at {args.def_file}", file=sys.stderr)
        return 1
    try:
        print(f"dfi_pins: reading {args.def_file}", flush=True)
        units, die, pins = read_def(args.def_file)
        print(f"dfi_pins: {len(pins)} pins, die {um((die[2] - die[0]) / units)} x {um((die[3] - die[1]) / units)} um",
              flush=True)
        column = west_pins(units, die, pins)
        runs = runs_of(column)
        write_table(args.out, args.def_file, units, die, column, runs)
    except (DefError, OSError) as error:
        print(f"dfi_pins: FAIL: {args.def_file}: {error}", file=sys.stderr)
        return 1
    print(f"dfi_pins: {len(column)} west-edge pins in {len(runs)} rows, written to {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
