#!/usr/bin/env python3
"""Picture of an ECO region: start cells grey, the ECO's new cells red."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_sizes(lefs):
    """Macro sizes in microns, from LEF."""
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    """Placed components of a DEF, with its units and die."""
    units = 1000
    die = None
    components = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            match = COMPONENT.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x), int(y))
    return units, die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the masters' sizes")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--margin", type=float, default=10.0, help="microns around the new cells")
    parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
    args = parser.parse_args()

    # Read both layouts
    sizes = read_sizes(args.lef)
    units, die, start = read_components(args.start)
    _, _, final = read_components(args.final)
    if not final:
        sys.exit(f"eco_picture: no placed components in {args.final}")

    # Split the final cells into start cells and new ones, leaving fill out
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    old_layer = layout.layer(1, 0)
    new_layer = layout.layer(2, 0)
    block_layer = layout.layer(3, 0)
    box = None
    new_count = 0
    for name, (master, x, y) in final.items():
        if name.startswith("FILLER_") or master not in sizes:
            continue
        width, height = sizes[master]
        shape = db.Box(x, y, x + round(width * units), y + round(height * units))
        if master.startswith("dte_bank_group"):
            top.shapes(block_layer).insert(shape)
        elif name in start and start[name][0] == master:
            top.shapes(old_layer).insert(shape)
        else:
            top.shapes(new_layer).insert(shape)
            box = shape if box is None else box + shape
            new_count += 1
    if box is None:
        sys.exit("eco_picture: the final layout has no new cells")
    print(f"eco_picture: {new_count} new or changed cells in {box.to_dtype(layout.dbu)} um")

    # Draw the region around the new cells
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    for layer, color in ((block_layer, 0xb0c4de), (old_layer, 0xa0a0a0), (new_layer, 0xd01010)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    margin = round(args.margin * units)
    region = db.Box(box.left - margin, box.bottom - margin, box.right + margin, box.top + margin)
    view.max_hier()
    view.set_config("cell-box-visible", "false")
    view.zoom_box(region.to_dtype(layout.dbu))
    height = round(args.width * region.height() / region.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: wrote {args.out}")


if __name__ == "__main__":
    main()
