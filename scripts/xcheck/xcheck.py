#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
MODELS = ["sim/models/fakeram_256x128.v", "sim/models/fakeram7_256x32.v", "sim/models/ICGx1_ASAP7_75t_R.v"]


def arguments():
    parser = argparse.ArgumentParser(description="Run dte_top from all-X through both resets and look for X.")
    parser.add_argument("--run", required=True, help="simulator command, which takes a file list last")
    parser.add_argument("--design", default="designs/dte_top.json", help="design description with the RTL list")
    parser.add_argument("--netlist", action="append", default=[],
                        help="run these netlists in place of the RTL, top level first")
    parser.add_argument("--cells", action="append", default=[], help="cell models for a netlist run")
    parser.add_argument("--replace", action="append", default=[], help="ORIGINAL=COPY, to run a changed copy")
    parser.add_argument("--out", required=True, help="work folder")
    return parser.parse_args()


def kit_cell_models(files, flavours, path):
    """One file of the kit's cell models, each primitive once, with a copy of
    every cell for each other threshold flavour."""
    primitives = {}
    modules = []
    for name in files:
        with open(name) as stream:
            text = stream.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, flags=re.M | re.S):
            modules.append(match.group(0))
    with open(path, "w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        stream.write("\n".join(primitives.values()) + "\n")
        for flavour in ["R"] + flavours:
            for module in modules:
                stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1) + "\n")
    return len(modules), len(primitives)


def main():
    options = arguments()
    started = time.time()
    os.makedirs(options.out, exist_ok=True)

    # Collect the sources
    if options.netlist:
        missing = [path for path in options.cells if not os.path.isfile(path)]
        if missing or not options.cells:
            print(f"xcheck: missing cell models {' '.join(missing)}")
            print("XCHECK FAIL")
            return 1
        cells_file = os.path.join(options.out, "kit_cells.v")
        count, primitives = kit_cell_models(options.cells, ["L", "SL"], cells_file)
        print(f"xcheck: {count} kit cell models and {primitives} primitives from {len(options.cells)} files, "
              f"also as LVT and SLVT, in {cells_file}")
        sources = options.netlist + [cells_file]
        label = "netlist"
    else:
        if not os.path.isfile(options.design):
            print(f"xcheck: missing input {options.design}")
            print("XCHECK FAIL")
            return 1
        with open(options.design) as stream:
            sources = json.load(stream)["files"]
        label = "RTL"
    models = [path for path in MODELS if os.path.basename(path) not in
              {os.path.basename(source) for source in sources}]
    if options.netlist:
        models = [path for path in models if "ICG" not in path]
    sources = sources + models

    # Put the copies in place of their originals
    for pair in options.replace:
        original, copy = pair.split("=", 1)
        if original not in sources:
            print(f"xcheck: {original} is not among the sources")
            print("XCHECK FAIL")
            return 1
        sources[sources.index(original)] = copy
        print(f"xcheck: {original} replaced by {copy}")

    missing = [path for path in sources if not os.path.isfile(path)]
    for path in missing:
        print(f"xcheck: missing input {path}")
    if missing:
        print("XCHECK FAIL")
        return 1
    print(f"xcheck: {label} of dte_top, {len(sources)} files, harness {os.path.relpath(HERE)}/xcheck_tb.sv")
    for path in sources:
        if path.endswith(".v") and ("netlist" in label or "models" in path):
            print(f"xcheck: read {path}")

    # Write the file list and run
    list_file = os.path.join(options.out, "files.f")
    with open(list_file, "w") as stream:
        stream.write("\n".join(sources + [os.path.join(HERE, "xcheck_tb.sv")]) + "\n")
    command = shlex.split(options.run) + [list_file]
    log_path = os.path.join(options.out, "run.log")
    print(f"xcheck: running the simulator, log in {log_path}")
    with open(log_path, "w") as log:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write(run.stdout)
    for line in run.stdout.splitlines():
        if line.startswith("xcheck") or line.startswith("XCHECK") or "rror" in line:
            print(line)

    # Pass only when the harness's verdict and the simulator's exit agree
    passed = run.returncode == 0 and "XCHECK PASS" in run.stdout and "XCHECK FAIL" not in run.stdout
    print(f"xcheck: simulator exit {run.returncode}, {time.time() - started:.0f} s")
    print("XCHECK PASS" if passed else "XCHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
