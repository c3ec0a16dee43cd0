#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed and new registers."""

import argparse
import gzip
import json
import re
import sys
from collections import defaultdict, deque

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL_START = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_directions(libraries):
    """Pin directions of every library cell."""
    directions = defaultdict(dict)
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    return directions


def read_block_directions(lefs):
    """Pin directions of hard macros, from their LEF."""
    blocks = {}
    for path in lefs:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    blocks[macro] = {}
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    blocks[macro][pin] = words[1].rstrip(";")
    return blocks


def split_bits(text):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text.strip("{} ").split(",")]
    return [text]


def read_netlist(path):
    """Cells and ports of a flat netlist."""
    cells = {}
    ports = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = CELL_START.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                current = {"master": match.group(1), "pins": {}}
                cells[name] = current
                continue
            if current is not None:
                match = PIN.match(line)
                if match:
                    current["pins"][match.group(1)] = [
                        bit[1:] if bit.startswith("\\") else bit for bit in split_bits(match.group(2))]
                elif line.strip() == ");":
                    current = None
    return cells, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched design")
    parser.add_argument("--report", required=True, help="report of the register equivalence check")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of a hard macro of the netlist")
    parser.add_argument("--released", help="synthesized netlist of the release, to count the changed registers' old cones")
    parser.add_argument("--tcl", required=True, help="ECO list for the router")
    parser.add_argument("--summary", required=True, help="cone sizes as JSON")
    args = parser.parse_args()

    # Read the registers that changed and the ones that are new
    with open(args.report) as stream:
        report = json.load(stream)
    diagnosis = report.get("diagnosis") or {}
    if report.get("verdict") == "EQUIVALENT":
        sys.exit("eco_cones: the syntheses are equivalent, so nothing changed")
    if diagnosis.get("undecided"):
        sys.exit(f"eco_cones: {diagnosis['undecided']} points undecided, so the changed registers are not known")
    if diagnosis.get("failing_found") != len(diagnosis.get("failing", [])):
        sys.exit("eco_cones: the report lists fewer differing points than it found")
    changed = sorted({entry["candidate"].rsplit(":", 1)[0] for entry in diagnosis["failing"]})
    new = sorted(entry["register"] for entry in diagnosis.get("unmatched", []) if entry["design"] == "candidate")
    lost = [entry["register"] for entry in diagnosis.get("unmatched", []) if entry["design"] != "candidate"]
    if lost:
        sys.exit(f"eco_cones: registers of the release without a partner: {lost[:5]}")
    print(f"eco_cones: {len(changed)} changed registers, {len(new)} new registers")

    directions = read_directions(args.lib)
    blocks = read_block_directions(args.block_lef)
    cells, ports = read_netlist(args.netlist)

    # Index each net's driver
    drivers = {}
    for name, cell in cells.items():
        master = cell["master"]
        for pin, bits in cell["pins"].items():
            if master in blocks:
                continue
            if master not in directions or pin not in directions[master]:
                sys.exit(f"eco_cones: no direction for {master}/{pin}")
            if directions[master][pin] == "output":
                for bit in bits:
                    drivers[bit] = (name, pin)
    block_outputs = {}
    for name, cell in cells.items():
        master = cell["master"]
        if master in blocks:
            for pin, bits in cell["pins"].items():
                indices = sorted((int(key[len(pin) + 1:-1]) for key in blocks[master]
                                  if key.startswith(pin + "[")), reverse=True)
                if indices and len(indices) != len(bits):
                    sys.exit(f"eco_cones: {name}/{pin} has {len(bits)} bits and the LEF {len(indices)}")
                for index, bit in enumerate(bits):
                    bit_name = f"{pin}[{indices[index]}]" if indices else pin
                    if bit_name not in blocks[master]:
                        sys.exit(f"eco_cones: no pin {bit_name} in the LEF of {master}")
                    if blocks[master][bit_name] == "OUTPUT":
                        block_outputs[bit] = (name, bit_name)

    # Walk each register's fan-in back to registers, ports and blocks
    def cone_of(start_nets):
        cone = set()
        boundary = {}
        queue = deque(start_nets)
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1") or net.startswith("1'b"):
                sys.exit(f"eco_cones: constant {net} in a cone")
            if net in drivers:
                cell_name, pin = drivers[net]
                master = cells[cell_name]["master"]
                if SEQUENTIAL.match(master):
                    boundary[net] = ("flop", cell_name, pin)
                    continue
                cone.add(cell_name)
                for input_pin, bits in cells[cell_name]["pins"].items():
                    if directions[master].get(input_pin) == "input":
                        queue.extend(bits)
            elif ports.get(net) == "input":
                boundary[net] = ("port", net)
            elif net in block_outputs:
                boundary[net] = ("block",) + block_outputs[net]
            else:
                sys.exit(f"eco_cones: net {net} has no driver")
        return cone, boundary

    for name in new:
        if cells[name]["pins"].get("CLK") != ["clk"]:
            sys.exit(f"eco_cones: new register {name} is not clocked by clk itself")
    for name in changed + new:
        if name not in cells:
            sys.exit(f"eco_cones: register {name} is not in {args.netlist}")

    # Count each changed register's cone, then the union with the new registers'
    sizes = {}
    union = set()
    boundary = {}
    for name in changed + new:
        cone, edge = cone_of(cells[name]["pins"]["D"])
        sizes[name] = len(cone)
        union |= cone
        boundary.update(edge)

    # Keep boundary nets that the copy drives itself out of the boundary
    new_set = set(new)
    internal_nets = set()
    for name in union | new_set:
        master = cells[name]["master"]
        for pin, bits in cells[name]["pins"].items():
            if directions[master].get(pin) == "output":
                internal_nets.update(bits)
    for net in list(boundary):
        if net in internal_nets:
            del boundary[net]

    # Write the ECO list for the router
    def quote(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as stream:
        stream.write(f"# ECO list written by scripts/eco_cones.py from {args.netlist}; do not edit\n")
        stream.write("set eco_changed_registers [list \\\n")
        for name in changed:
            stream.write(f"  [list {quote(name)} {quote(cells[name]['pins']['D'][0])}] \\\n")
        stream.write("]\n")
        stream.write("set eco_new_registers [list \\\n")
        for name in new:
            cell = cells[name]
            pins = " ".join(f"{pin} {quote(bits[0])}" for pin, bits in sorted(cell["pins"].items()))
            stream.write(f"  [list {quote(name)} {cell['master']} [list {pins}]] \\\n")
        stream.write("]\n")
        stream.write("set eco_cone_cells [list \\\n")
        for name in sorted(union):
            cell = cells[name]
            pins = " ".join(f"{pin} {quote(bits[0])}" for pin, bits in sorted(cell["pins"].items()))
            stream.write(f"  [list {quote(name)} {cell['master']} [list {pins}]] \\\n")
        stream.write("]\n")
        ungated = sorted(name for name, cell in cells.items()
                         if SEQUENTIAL.match(cell["master"]) and not cell["master"].startswith("ICG")
                         and cell["pins"].get("CLK") == ["clk"] and name not in new_set)
        stream.write("set eco_ungated_flops [list \\\n")
        for name in ungated:
            stream.write(f"  {quote(name)} \\\n")
        stream.write("]\n")
        stream.write("set eco_boundary [list \\\n")
        for net, entry in sorted(boundary.items()):
            stream.write(f"  [list {quote(net)} {' '.join(quote(part) for part in entry)}] \\\n")
        stream.write("]\n")

    # Count the changed registers' cones in the release, which bound what the ECO can sweep
    released_union = None
    if args.released:
        released_cells, released_ports = read_netlist(args.released)
        released_drivers = {}
        for name, cell in released_cells.items():
            master = cell["master"]
            if master in blocks:
                continue
            for pin, bits in cell["pins"].items():
                if directions[master].get(pin) == "output":
                    for bit in bits:
                        released_drivers[bit] = name
        released_cone = set()
        queue = deque(bit for name in changed for bit in released_cells[name]["pins"]["D"])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen or net not in released_drivers:
                continue
            seen.add(net)
            cell_name = released_drivers[net]
            master = released_cells[cell_name]["master"]
            if SEQUENTIAL.match(master):
                continue
            released_cone.add(cell_name)
            for pin, bits in released_cells[cell_name]["pins"].items():
                if directions[master].get(pin) == "input":
                    queue.extend(bits)
        released_union = len(released_cone)
        print(f"eco_cones: {released_union} cells in the changed registers' cones of the release")

    summary = {
        "generated": "written by scripts/eco_cones.py",
        "changed_registers": changed,
        "new_registers": new,
        "cone_cells": {name: sizes[name] for name in changed + new},
        "cone_cells_union": len(union),
        "new_register_count": len(new),
        "released_cone_cells_union": released_union,
        "boundary_nets": len(boundary),
        "boundary_kinds": {kind: sum(1 for entry in boundary.values() if entry[0] == kind)
                           for kind in ("flop", "port", "block")},
    }
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=2)
    print(f"eco_cones: {len(union)} cells in the cones of {len(changed)} changed and {len(new)} new registers, "
          f"{len(boundary)} boundary nets")
    for name in changed:
        print(f"  {name}: {sizes[name]} cells")


if __name__ == "__main__":
    main()
