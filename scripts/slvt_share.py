#!/usr/bin/env python3
# SLVT share of cells

import argparse
import os
import re
import sys
import time

LIMIT_PCT = 28.0
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(",
                      re.S)


def count_cells(path):
    """Cell counts by module: standard cells, SLVT cells, and instances of other modules."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    current = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "endmodule" or (len(words) > 1 and words[-1] == "endmodule"):
            current = None
            words = words[1:] if words[0] == "endmodule" else words
            if not words:
                continue
        if words[0] == "module":
            current = {"cells": 0, "slvt": 0, "physical": 0, "macros": {}}
            modules[words[1].split("(")[0]] = current
            continue
        if current is None or words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell = match.group(1)
        if "_ASAP7_75t_" not in cell:
            current["macros"][cell] = current["macros"].get(cell, 0) + 1
        elif PHYSICAL.match(cell):
            current["physical"] += 1
        else:
            current["cells"] += 1
            if cell.endswith("_SL"):
                current["slvt"] += 1
    return modules


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count SLVT cells of each level and of the whole design.")
    parser.add_argument("--partition", required=True, help="final netlist of the partition")
    parser.add_argument("--top", required=True, help="final netlist of the top level")
    parser.add_argument("--partition-module", default="dte_bank_group")
    parser.add_argument("--top-module", default="dte_top")
    options = parser.parse_args()

    # Check the inputs
    missing = [path for path in (options.partition, options.top) if not os.path.isfile(path)]
    for path in missing:
        print(f"slvt share: missing input {path}")
    if missing:
        print("SLVT SHARE FAIL")
        return 1
    for path in (options.partition, options.top):
        stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
        print(f"slvt share: read {path} ({os.path.getsize(path)} bytes, {stamp})")

    partition = count_cells(options.partition).get(options.partition_module)
    top = count_cells(options.top).get(options.top_module)
    if partition is None or top is None:
        print("slvt share: a netlist lacks its level's module")
        print("SLVT SHARE FAIL")
        return 1
    copies = top["macros"].get(options.partition_module, 0)
    if copies == 0 or partition["cells"] == 0 or top["cells"] == 0:
        print(f"slvt share: {copies} partitions, {partition['cells']} partition cells, {top['cells']} top cells")
        print("SLVT SHARE FAIL")
        return 1

    # One line per level, then the whole design
    # Taps, fillers and decaps have no function and are left out of the count.
    rows = [
        ("partition", partition["slvt"], partition["cells"]),
        ("top", top["slvt"], top["cells"]),
        (f"design ({copies} partitions and top)", copies * partition["slvt"] + top["slvt"],
         copies * partition["cells"] + top["cells"]),
    ]
    failures = 0
    for label, slvt, cells in rows:
        percent = share(slvt, cells)
        status = "PASS" if percent <= LIMIT_PCT else "FAIL"
        failures += status == "FAIL"
        print(f"slvt share: {label}: {slvt} of {cells} cells, {percent:.2f}% (limit {LIMIT_PCT:.0f}%): {status}")
    print(f"slvt share: physical cells left out: partition {partition['physical']}, top {top['physical']}")
    print("SLVT SHARE PASS" if failures == 0 else "SLVT SHARE FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
