#!/usr/bin/env python3
"""Floorplan and scan check of both levels."""

import argparse
import math
import os
import re
import sys
import tomllib

# Targets that no limits file holds
PARTITION_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.02
CHANNEL_MAX_UM = 12.0
PARTITION_CHAINS = 4
TOP_CHAINS = 10
TOP_OWN_CHAINS = {8: "clk", 9: "reg_clk"}
PARTITION_SUPPLY_LAYERS = {"M5", "M6"}
TOP_SUPPLY_LAYERS = {"M8", "M9"}
NORTH_PORTS = re.compile(r"^(bd_|reg_|scan_|test_mode)")
WEST_PORTS = re.compile(r"^(dfi_|clk$|rst_n$)")
BANK_INDEX = re.compile(r"bank[^0-9]*([0-9]+)")
DATA_SRAM = "fakeram_256x128"
ECC_SRAM = "fakeram7_256x32"
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
TOLERANCE_UM = 0.002
SCAN_ENABLE_FANOUT = 64
ROW_HEIGHT_UM = 0.27


class Report:
    def __init__(self):
        self.failures = 0
        self.count = 0

    def result(self, name, passed, detail):
        self.count += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


# Readers

def read_lef(path, macros):
    """Add each macro of a LEF: class, size, pins with direction and shapes, obstruction layers."""
    macro = None
    pin = None
    section = None
    layer = None
    with open(path) as stream:
        for raw in stream:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "obs": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and section is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
            elif key == "OBS":
                section = "obs"
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if section == "obs":
                    macro["obs"].add(layer)
            elif key == "RECT" and pin is not None and layer is not None:
                numbers = [float(w) for w in words[1:5]]
                pin["shapes"].append((layer, tuple(numbers)))
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] != "PORT":
                    pin = None
                elif section == "obs" and words[1] != "PORT":
                    section = None
                if words[1] in macros:
                    macro = None
                    section = None
            elif key == "END" and section == "obs":
                section = None
    return macros


def read_def(path):
    """Read the parts of a DEF that the checks need, in microns."""
    design = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": {}}
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if die:
        design["die"] = tuple(int(v) / scale for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in row.groups())
        design["rows"].append((x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            placed = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            component = {"master": match.group(2), "status": None, "x": None, "y": None, "orient": "N"}
            if placed:
                component["status"] = placed.group(1)
                component["x"] = int(placed.group(2)) / scale
                component["y"] = int(placed.group(3)) / scale
                component["orient"] = placed.group(4)
            design["components"][name] = component

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            pin = {"net": match.group(2).replace("\\", ""), "layer": None, "box": None,
                   "special": "+ SPECIAL" in entry, "direction": None}
            direction = re.search(r"\+ DIRECTION (\S+)", entry)
            if direction:
                pin["direction"] = direction.group(1)
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if layer and placed:
                x0, y0, x1, y1 = (int(v) for v in layer.groups()[1:])
                px, py = int(placed.group(2)), int(placed.group(3))
                x0, y0, x1, y1 = orient_box((x0, y0, x1, y1), placed.group(4))
                pin["layer"] = layer.group(1)
                pin["box"] = ((px + x0) / scale, (py + y0) / scale, (px + x1) / scale, (py + y1) / scale)
            design["pins"].setdefault(name, pin)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if not match:
                continue
            # Read the connections alone, because the points of a routed
            # net's wires have the same form.
            connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            terms = [(inst.replace("\\", ""), term.replace("\\", ""))
                     for inst, term in re.findall(r"\( (\S+) (\S+) \)", connections)]
            design["nets"][match.group(1).replace("\\", "")] = terms

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                layers = set(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", entry))
                design["special_layers"].setdefault(match.group(1), set()).update(layers)
    return design


def orient_box(box, orient):
    """Turn a pin shape about its pin's origin."""
    x0, y0, x1, y1 = box
    if orient in ("N", "R0"):
        return box
    if orient in ("S", "R180"):
        return (-x1, -y1, -x0, -y0)
    if orient in ("E", "R270"):
        return (y0, -x1, y1, -x0)
    if orient in ("W", "R90"):
        return (-y1, x0, -y0, x1)
    return box


SOURCED = re.compile(r"^source \[file join \[file dirname \[file normalize \[info script\]\]\] (\S+)\]\s*$", re.M)


def read_settings(path):
    """Read the plain 'set NAME VALUE' lines of a flow's Tcl settings.

    A grade's settings file sources the 1.0 settings beside it first; those are
    read first, and the grade's own lines override them.
    """
    settings = {}
    with open(path) as stream:
        text = stream.read()
    for match in SOURCED.finditer(text):
        settings.update(read_settings(os.path.join(os.path.dirname(path), match.group(1))))
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", text, re.M):
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1].split()
        settings[match.group(1)] = value
    return settings


def read_limits(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def aspect_goal(limits):
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_aspect":
            return goal["min"], goal["max"]
    raise KeyError("die_aspect goal missing")


# Geometry

def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


def instance_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def placed_pin_box(component, macros, shape):
    """Place a master's pin shape by the instance's orientation (DEF: the box's lower left is the location)."""
    width, height = macros[component["master"]]["size"]
    x0, y0, x1, y1 = shape
    orient = component["orient"]
    if orient == "FN":
        x0, x1 = width - x1, width - x0
    elif orient == "FS":
        y0, y1 = height - y1, height - y0
    elif orient == "S":
        x0, x1, y0, y1 = width - x1, width - x0, height - y1, height - y0
    return (component["x"] + x0, component["y"] + y0, component["x"] + x1, component["y"] + y1)


def gap(a, b):
    """Distances between two boxes along x and y, negative where they overlap."""
    return max(a[0] - b[2], b[0] - a[2]), max(a[1] - b[3], b[1] - a[3])


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE_UM and b[0] < a[2] - TOLERANCE_UM and \
        a[1] < b[3] - TOLERANCE_UM and b[1] < a[3] - TOLERANCE_UM


def pin_edges(box, die):
    edges = set()
    if abs(box[0] - die[0]) < TOLERANCE_UM:
        edges.add("west")
    if abs(box[2] - die[2]) < TOLERANCE_UM:
        edges.add("east")
    if abs(box[1] - die[1]) < TOLERANCE_UM:
        edges.add("south")
    if abs(box[3] - die[3]) < TOLERANCE_UM:
        edges.add("north")
    return edges


def core_box(design, macros):
    """Bounding box of the rows and the blocks, which is the core at the floorplan."""
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        boxes.append((x, y, x + count_x * step_x, y + max(count_y, 1) * ROW_HEIGHT_UM))
    for component in design["components"].values():
        if component["x"] is not None and macros.get(component["master"], {}).get("class") == "BLOCK":
            boxes.append(instance_box(component, macros))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# Scan tracing

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, terms in design["nets"].items():
            for term in terms:
                self.net_of[term] = net

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        pins = self.macros.get(self.master(inst), {}).get("pins", {})
        return pins.get(pin, {}).get("direction", "")

    def sinks(self, net, seen):
        """Chain sinks of a net, through buffers and inverters."""
        found = []
        for inst, pin in self.design["nets"].get(net, []):
            if inst == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("port", pin))
                continue
            master = self.master(inst)
            if pin == "SI" and master.startswith("SDFH"):
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master) and self.direction(inst, pin) == "INPUT":
                out = self.net_of.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    found.extend(self.sinks(out, seen))
            elif self.macros.get(master, {}).get("class") == "BLOCK" and pin.startswith("scan_in"):
                found.append(("block", (inst, pin)))
        return found

    def clock_root(self, inst):
        """Port that clocks a flop, through buffers, inverters and clock gates."""
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = None
            for term_inst, pin in self.design["nets"].get(net, []):
                if term_inst == "PIN":
                    if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                        return pin
                elif self.direction(term_inst, pin) == "OUTPUT":
                    driver = (term_inst, pin)
            if driver is None:
                return None
            source = "CLK" if driver[1] == "GCLK" else "A"
            net = self.net_of.get((driver[0], source))
        return None

    def trace(self, chain):
        """Follow scan_in[chain] to scan_out[chain]: flops, blocks passed and the end reached."""
        start = f"scan_in[{chain}]"
        net = self.design["pins"].get(start, {}).get("net")
        flops, blocks, seen = [], [], set()
        if net is None:
            return flops, blocks, f"no net on {start}"
        for _ in range(200000):
            seen.add(net)
            sinks = self.sinks(net, seen)
            ends = [s for s in sinks if s[0] != "port" or s[1].startswith("scan_out")]
            if len(ends) != 1:
                return flops, blocks, f"{len(ends)} chain sinks on net {net}"
            kind, item = ends[0]
            if kind == "port":
                if item != f"scan_out[{chain}]":
                    return flops, blocks, f"ends at {item}"
                return flops, blocks, None
            if kind == "flop":
                if item in flops:
                    return flops, blocks, f"loops at {item}"
                flops.append(item)
                net = self.net_of.get((item, "QN"))
            else:
                inst, pin = item
                blocks.append(inst)
                net = self.net_of.get((inst, pin.replace("scan_in", "scan_out")))
            if net is None:
                return flops, blocks, "chain stops at an open output"
        return flops, blocks, "chain too long"


def check_scan_enable(report, prefix, netlist):
    """Every scan flop's SE hangs on the buffered scan_en tree."""
    design = netlist.design
    flops = {name for name, c in design["components"].items() if c["master"].startswith("SDFH")}
    net = design["pins"].get("scan_en", {}).get("net")
    reached, widest, queue, seen = set(), 0, [net] if net else [], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        terms = design["nets"].get(net, [])
        widest = max(widest, len(terms) - 1)
        for inst, pin in terms:
            if inst == "PIN":
                continue
            master = netlist.master(inst)
            if pin == "SE" and master.startswith("SDFH"):
                reached.add(inst)
            elif PASS_THROUGH.match(master) and netlist.direction(inst, pin) == "INPUT":
                queue.append(netlist.net_of.get((inst, "Y")))
    ok = flops and reached == flops and widest <= SCAN_ENABLE_FANOUT
    report.result(f"{prefix}.scan_enable", ok,
                  f"{len(reached)} of {len(flops)} SE pins on scan_en, widest net {widest} loads, at most {SCAN_ENABLE_FANOUT}")


def check_chains(report, prefix, netlist, chain_ids, own_clocks):
    scan_flops = {name for name, c in netlist.design["components"].items() if c["master"].startswith("SDFH")}
    stitched = set()
    complete = 0
    for chain in chain_ids:
        flops, blocks, problem = netlist.trace(chain)
        stitched.update(flops)
        if problem:
            report.result(f"{prefix}.scan_chain{chain}", False, problem)
            continue
        complete += 1
        detail = f"{len(flops)} flops"
        if blocks:
            detail += f" through {', '.join(sorted(set(blocks)))} ({len(blocks)} partition chains)"
        clocks = {netlist.clock_root(flop) for flop in flops}
        wanted = own_clocks.get(chain)
        if wanted is not None and clocks != {wanted}:
            report.result(f"{prefix}.scan_chain{chain}", False, f"{detail} on clocks {sorted(map(str, clocks))}, expected {wanted}")
        elif wanted is not None and not flops:
            report.result(f"{prefix}.scan_chain{chain}", False, f"no flops of {wanted}")
        elif len(clocks) > 1:
            report.result(f"{prefix}.scan_chain{chain}", False, f"{detail} on several clocks {sorted(map(str, clocks))}")
        else:
            clock_note = f" on {clocks.pop()}" if clocks else ""
            report.result(f"{prefix}.scan_chain{chain}", True, detail + clock_note)
    report.result(f"{prefix}.scan_count", complete == len(chain_ids),
                  f"{complete} of {len(chain_ids)} chains complete")
    loose = scan_flops - stitched
    report.result(f"{prefix}.scan_stitched", not loose,
                  f"{len(stitched)} of {len(scan_flops)} scan flops on a chain"
                  + (f", such as {sorted(loose)[0]}" if loose else ""))


# Partition checks

def check_partition(report, args, macros):
    settings = read_settings(args.bg_settings)
    limits = read_limits(args.bg_limits)
    floorplan = read_def(args.bg_floorplan_def)
    placed = read_def(args.bg_def)
    abstract = read_lef(args.bg_lef, {})
    name = "dte_bank_group"

    # Utilization at the floorplan
    # Taps and the scan netlist are counted.
    core = core_box(floorplan, macros)
    area = 0.0
    unknown = set()
    for component in floorplan["components"].values():
        master = macros.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) if core else 0.0
    utilization = area / core_area if core_area else 0.0
    ok = abs(utilization - PARTITION_UTILIZATION) <= UTILIZATION_TOLERANCE + 1e-9 and not unknown
    detail = f"{utilization:.1%} of {core_area:.0f} um2, target {PARTITION_UTILIZATION:.0%} +- {UTILIZATION_TOLERANCE:.0%}"
    if unknown:
        detail += f", masters without a LEF: {sorted(unknown)[:3]}"
    report.result("bg.utilization", ok, detail)
    target = float(settings.get("target_utilization", "nan"))
    report.result("bg.utilization_setting", math.isclose(target, PARTITION_UTILIZATION),
                  f"flow target {target}")

    # Aspect ratio of the die
    low, high = aspect_goal(limits)
    die = placed["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.result("bg.aspect", low <= aspect <= high,
                  f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect:.3f}, limits {low} to {high}")
    lef_width, lef_height = abstract.get(name, {}).get("size", (0.0, 0.0))
    report.result("bg.abstract_size", abs(lef_width - (die[2] - die[0])) < TOLERANCE_UM and
                  abs(lef_height - (die[3] - die[1])) < TOLERANCE_UM,
                  f"abstract {lef_width} x {lef_height} um")

    # SRAM placement
    srams = {n: c for n, c in placed["components"].items() if c["master"] in (DATA_SRAM, ECC_SRAM)}
    problems = []
    boxes = {}
    for inst, component in srams.items():
        if component["x"] is None or component["status"] not in ("FIXED", "FIRM", "COVER"):
            problems.append(f"{inst} not fixed")
            continue
        box = instance_box(component, macros)
        boxes[inst] = box
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{inst} outside the die")
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{inst} is {component['orient']}, not upright")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            if overlaps(boxes[first], boxes[second]):
                problems.append(f"{first} overlaps {second}")
    report.result("bg.macros", len(srams) == 8 and not problems,
                  f"{len(srams)} SRAMs" + (f": {'; '.join(problems[:3])}" if problems else ", inside the die and apart"))

    far = core_box(placed, macros)[3] if placed["rows"] else die[3]
    low_tops = [inst for inst, box in boxes.items() if far - box[3] > 3.0]
    report.result("bg.sram_row", not low_tops and len(boxes) == 8,
                  "all SRAMs within 3 um of the core's far edge" if not low_tops else f"away from the far edge: {low_tops[:3]}")

    banks = {}
    for inst in boxes:
        match = BANK_INDEX.search(inst)
        if match:
            banks.setdefault(int(match.group(1)), {})[srams[inst]["master"]] = inst
    pair_problems = []
    for bank in range(4):
        pair = banks.get(bank, {})
        if set(pair) != {DATA_SRAM, ECC_SRAM}:
            pair_problems.append(f"bank {bank} lacks its pair")
            continue
        left, right = sorted(pair.values(), key=lambda inst: boxes[inst][0])
        if srams[left]["orient"] != "FN" or srams[right]["orient"] != "N":
            pair_problems.append(f"bank {bank} is {srams[left]['orient']} {srams[right]['orient']}, not FN N")
        elif boxes[right][0] - boxes[left][2] <= 0:
            pair_problems.append(f"bank {bank} has no pin channel")
    report.result("bg.sram_pairs", not pair_problems,
                  "each bank's SRAMs mirrored about their shared pin channel" if not pair_problems
                  else "; ".join(pair_problems))

    # Keep-out around the SRAMs
    halo_x, halo_y = (float(v) for v in settings.get("macro_row_halo", ["nan", "nan"]))
    near = []
    for inst, component in placed["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        box = instance_box(component, macros)
        for sram, sram_box in boxes.items():
            dx, dy = gap(box, sram_box)
            if dx < halo_x - TOLERANCE_UM and dy < halo_y - TOLERANCE_UM:
                near.append(f"{inst} by {sram}")
                break
    report.result("bg.keepout", not near and not math.isnan(halo_x),
                  f"no cell within {halo_x} um (x) and {halo_y} um (y) of an SRAM" if not near
                  else f"{len(near)} cells in the halo, such as {near[0]}")

    # Pins on the spine-facing long edge
    spine_edge = "south" if die[2] - die[0] >= die[3] - die[1] else None
    misplaced = [pin for pin, info in placed["pins"].items()
                 if not info["special"] and (info["box"] is None or spine_edge not in pin_edges(info["box"], die))]
    signal_pins = [pin for pin, info in placed["pins"].items() if not info["special"]]
    report.result("bg.pin_side", spine_edge is not None and not misplaced and signal_pins,
                  f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} pins on the south (spine) edge"
                  + (f", such as {misplaced[0]} elsewhere" if misplaced else ""))
    lef_pins = abstract.get(name, {}).get("pins", {})
    off_edge = [pin for pin, info in lef_pins.items() if info["use"] not in ("POWER", "GROUND")
                and not any(abs(shape[1]) < TOLERANCE_UM for _, shape in info["shapes"])]
    report.result("bg.abstract_pins", lef_pins and not off_edge,
                  f"{len(lef_pins)} abstract pins, signals on the south edge"
                  if not off_edge else f"{len(off_edge)} signal pins off the south edge, such as {off_edge[0]}")

    # Scan chains
    netlist = Netlist(placed, {**macros, **abstract})
    check_chains(report, "bg", netlist, range(PARTITION_CHAINS), {})
    check_scan_enable(report, "bg", netlist)
    count = int(settings.get("scan_chain_count", "0"))
    report.result("bg.scan_setting", count == PARTITION_CHAINS, f"flow makes {count} chains")

    # Routing and supply layers
    top_layer = limits["routing"]["top_layer"]
    signal = settings.get("signal_layers", "")
    low_layer, _, high_layer = signal.partition("-")
    report.result("bg.routing_layers", high_layer == top_layer and layer_number(low_layer) is not None,
                  f"flow routes {signal}, limit {top_layer}")
    used = set()
    for info in lef_pins.values():
        if info["use"] not in ("POWER", "GROUND"):
            used.update(layer for layer, _ in info["shapes"])
    above = sorted(layer for layer in used | abstract.get(name, {}).get("obs", set())
                   if (layer_number(layer) or 0) > layer_number(top_layer))
    report.result("bg.abstract_layers", not above, f"abstract uses no layer above {top_layer}"
                  if not above else f"abstract uses {above}")
    supply = set()
    for info in lef_pins.values():
        if info["use"] in ("POWER", "GROUND"):
            supply.update(layer for layer, _ in info["shapes"])
    report.result("bg.supply_layers", supply == PARTITION_SUPPLY_LAYERS,
                  f"supply pins on {sorted(supply)}, expected {sorted(PARTITION_SUPPLY_LAYERS)}")


# Top checks

def check_top(report, args, macros):
    settings = {}
    for path in args.top_settings:
        settings.update(read_settings(path))
    limits = read_limits(args.top_limits)
    design = read_def(args.top_def)
    partition_master = settings.get("partition_master", "dte_bank_group")
    die = design["die"]

    low, high = aspect_goal(limits)
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    report.result("top.aspect", low <= aspect <= high,
                  f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, aspect {aspect:.3f}, limits {low} to {high}")

    # Partition placement
    parts = {}
    for inst, component in design["components"].items():
        if component["master"] == partition_master:
            match = re.search(r"(\d+)$", inst)
            parts[int(match.group(1)) if match else -1] = (inst, component)
    problems = []
    boxes = {}
    for index, (inst, component) in sorted(parts.items()):
        if component["x"] is None or component["status"] not in ("FIXED", "FIRM", "COVER"):
            problems.append(f"{inst} not fixed")
            continue
        box = instance_box(component, macros)
        boxes[index] = box
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            problems.append(f"{inst} outside the die")
    for a in boxes:
        for b in boxes:
            if a < b and overlaps(boxes[a], boxes[b]):
                problems.append(f"u_bg{a} overlaps u_bg{b}")
    report.result("top.partitions", sorted(parts) == list(range(8)) and not problems,
                  f"{len(parts)} partitions" + (f": {'; '.join(problems[:3])}" if problems else ", inside the die and apart"))
    if len(boxes) != 8:
        return

    row_problems = []
    for index in range(8):
        inst, component = parts[index]
        wanted = "N" if index < 4 else "FS"
        if component["orient"] != wanted:
            row_problems.append(f"{inst} is {component['orient']}, not {wanted}")
    for row in (range(0, 4), range(4, 8)):
        ys = {round(boxes[i][1], 3) for i in row}
        xs = [boxes[i][0] for i in row]
        if len(ys) != 1 or xs != sorted(xs):
            row_problems.append(f"partitions {row.start} to {row.stop - 1} are not one row, west to east")
    for column in range(4):
        if abs(boxes[column][0] - boxes[column + 4][0]) > TOLERANCE_UM or boxes[column][1] <= boxes[column + 4][3]:
            row_problems.append(f"column {column} is not stacked with the upper row above")
    report.result("top.partition_rows", not row_problems,
                  "upper row u_bg0 to u_bg3 west to east, lower row u_bg4 to u_bg7 mirrored below"
                  if not row_problems else "; ".join(row_problems[:3]))

    # Partition pins face the spine
    abstract = macros[partition_master]
    facing = []
    for index in range(8):
        inst, component = parts[index]
        ys = []
        for pin, info in abstract["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            for _, shape in info["shapes"]:
                box = placed_pin_box(component, macros, shape)
                ys.append((box[1] + box[3]) / 2)
        edge = boxes[index][1] if index < 4 else boxes[index][3]
        if not ys or max(abs(y - edge) for y in ys) > 1.0:
            facing.append(inst)
    report.result("top.partition_pins", not facing,
                  "every partition's pins face the spine" if not facing else f"pins away from the spine: {facing}")

    # Spine, channels and keep-out
    spine = (die[0], max(boxes[i][3] for i in range(4, 8)), die[2], min(boxes[i][1] for i in range(4)))
    report.result("top.spine", spine[3] > spine[1], f"{spine[3] - spine[1]:.2f} um high between the rows")
    channels = []
    for column in range(3):
        width = boxes[column + 1][0] - boxes[column][2]
        channels.append(width)
    report.result("top.channels", all(0 < w <= CHANNEL_MAX_UM for w in channels),
                  f"widths {', '.join(f'{w:.3f}' for w in channels)} um, at most {CHANNEL_MAX_UM}")
    setting = float(settings.get("channel_width", "nan"))
    report.result("top.channel_setting", setting <= CHANNEL_MAX_UM, f"flow channel {setting} um")

    halo = float(settings.get("partition_halo", "nan"))
    outside, near, cells = [], [], 0
    for inst, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["class"] == "BLOCK" or component["x"] is None:
            continue
        cells += 1
        box = instance_box(component, macros)
        if box[1] < spine[1] - TOLERANCE_UM or box[3] > spine[3] + TOLERANCE_UM:
            outside.append(inst)
        for part_box in boxes.values():
            dx, dy = gap(box, part_box)
            if dx < halo - TOLERANCE_UM and dy < halo - TOLERANCE_UM:
                near.append(inst)
                break
    report.result("top.logic_in_spine", cells > 0 and not outside,
                  f"{cells - len(outside)} of {cells} cells in the spine"
                  + (f", such as {outside[0]} outside" if outside else ""))
    report.result("top.keepout", not near and not math.isnan(halo),
                  f"no cell within {halo} um of a partition" if not near
                  else f"{len(near)} cells in the halo, such as {near[0]}")

    # Pin sides
    wrong = []
    west, north = [], []
    for pin, info in design["pins"].items():
        if info["special"]:
            continue
        if info["box"] is None:
            wrong.append(f"{pin} unplaced")
            continue
        edges = pin_edges(info["box"], die)
        if WEST_PORTS.match(pin):
            west.append(pin)
            centre = (info["box"][1] + info["box"][3]) / 2
            if "west" not in edges:
                wrong.append(f"{pin} not on the west edge")
            elif pin != "rst_n" and not spine[1] <= centre <= spine[3]:
                wrong.append(f"{pin} outside the spine's height")
        elif NORTH_PORTS.match(pin):
            north.append(pin)
            if "north" not in edges:
                wrong.append(f"{pin} not on the north edge")
        else:
            wrong.append(f"{pin} has no stated side")
    report.result("top.pin_sides", not wrong and west and north,
                  f"{len(west)} pins west within the spine, {len(north)} north"
                  if not wrong else f"{len(wrong)} misplaced, such as {wrong[0]}")
    dfi = [(design["pins"][p]["box"][1] + design["pins"][p]["box"][3]) / 2
           for p in west if p.startswith("dfi_") and design["pins"][p]["box"]]
    clock = design["pins"].get("clk", {}).get("box")
    if dfi and clock:
        offset = (clock[1] + clock[3]) / 2 - (min(dfi) + max(dfi)) / 2
        report.result("top.clock_pin", abs(offset) <= 0.5, f"clk {offset:+.3f} um from the centre of the DFI pins")
    else:
        report.result("top.clock_pin", False, "no clk or DFI pins")

    # Scan chains
    # Chains 0 to 7 run through the partitions, and the top's own chains go by clock.
    netlist = Netlist(design, macros)
    check_chains(report, "top", netlist, range(TOP_CHAINS), TOP_OWN_CHAINS)
    check_scan_enable(report, "top", netlist)
    pass_problems = []
    for chain in range(TOP_CHAINS):
        if chain in TOP_OWN_CHAINS:
            continue
        flops, blocks, problem = netlist.trace(chain)
        if not problem and (flops or not blocks):
            pass_problems.append(f"chain {chain} has {len(flops)} top flops and {len(blocks)} partitions")
    report.result("top.scan_partitions", not pass_problems,
                  "chains 0 to 7 pass through partitions alone" if not pass_problems else "; ".join(pass_problems[:3]))
    chain_setting = [int(v) for v in settings.get("scan_clock_chains", [])[1::2]]
    report.result("top.scan_setting", sorted(chain_setting) == sorted(TOP_OWN_CHAINS),
                  f"flow stitches chains {chain_setting}")

    # Routing and supply layers
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    high_layer = settings.get("max_routing_layer")
    report.result("top.routing_layers", high_layer == top_layer,
                  f"flow routes {settings.get('min_routing_layer')} to {high_layer}, limit {top_layer}")
    power = set(settings.get("power_layers", []))
    drawn = set()
    for net in ("VDD", "VSS"):
        drawn |= design["special_layers"].get(net, set())
    above = sorted(layer for layer in drawn if (layer_number(layer) or 0) > layer_number(supply_layer))
    report.result("top.supply_layers", power == TOP_SUPPLY_LAYERS and TOP_SUPPLY_LAYERS <= drawn and not above,
                  f"flow power layers {sorted(power)}, grid drawn on {sorted(drawn)}, limit {supply_layer}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--level", choices=("both", "top", "bg"), default="both")
    parser.add_argument("--top-def")
    parser.add_argument("--top-settings", action="append",
                        help="the top's settings, then a grade's settings that override them")
    parser.add_argument("--top-limits", default="signoff/dte_top.limits.toml")
    parser.add_argument("--bg-floorplan-def")
    parser.add_argument("--bg-def")
    parser.add_argument("--bg-settings", default="flow/dte_bank_group/settings.tcl")
    parser.add_argument("--bg-limits", default="signoff/dte_bank_group.limits.toml")
    parser.add_argument("--bg-lef")
    args = parser.parse_args()
    args.top_settings = args.top_settings or ["flow/dte_top/settings.tcl"]

    report = Report()
    needed = {"platform": args.platform, "bg_lef": args.bg_lef}
    if args.level in ("both", "top"):
        needed.update(top_def=args.top_def, top_limits=args.top_limits)
        needed.update({f"top_settings_{n}": path for n, path in enumerate(args.top_settings)})
    if args.level in ("both", "bg"):
        needed.update(bg_floorplan_def=args.bg_floorplan_def, bg_def=args.bg_def,
                      bg_settings=args.bg_settings, bg_limits=args.bg_limits)
    missing = [f"{key}={path}" for key, path in needed.items() if not path or not os.path.exists(path)]
    report.result("inputs", not missing, "all inputs present" if not missing else f"missing {', '.join(missing)}")
    if missing:
        print(f"FLOORPLAN CHECK FAIL: {report.failures} of {report.count} checks failed")
        return 1

    print("Reading LEFs", flush=True)
    macros = {}
    lef_dir = os.path.join(args.platform, "lef")
    for name in sorted(os.listdir(lef_dir)):
        if name.startswith("asap7sc7p5t_28_") or name in (f"{DATA_SRAM}.lef", f"{ECC_SRAM}.lef"):
            read_lef(os.path.join(lef_dir, name), macros)
    read_lef(args.bg_lef, macros)

    for level, check in (("bg", check_partition), ("top", check_top)):
        if args.level in ("both", level):
            print(f"Checking {'dte_bank_group' if level == 'bg' else 'dte_top'}", flush=True)
            try:
                check(report, args, macros)
            except (KeyError, ValueError, TypeError, IndexError, OSError) as error:
                report.result(f"{level}.run", False, f"check stopped: {error!r}")

    verdict = "PASS" if report.failures == 0 else "FAIL"
    print(f"FLOORPLAN CHECK {verdict}: {report.count - report.failures} of {report.count} checks passed")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
