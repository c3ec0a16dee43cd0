#!/usr/bin/env python3
# Scan shift check

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import netlist  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_INSTANCE = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")

# Clock gate model
# Each gate in use gets this model, because Yosys reads none from the state
# table that its Liberty gives. It latches the enable while the clock is low.
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK, ENA, SE;
  output GCLK;
  reg enable_latch;
  always @*
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class ChainError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, top level first")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--clock", action="append", default=["clk", "reg_clk"], help="clock ports, all shifted")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7"))
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    return parser.parse_args()


def library_files(platform):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"),
                            ("SEQ", "220123"), ("SIMPLE", "211120")):
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_SS_nldm_{date}.lib*")
            found = sorted(glob.glob(pattern))
            if not found:
                raise FileNotFoundError(f"no Liberty file matches {pattern}")
            files.append(found[0])
    return files


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.connections = {}

    def driver_map(self, module_name):
        if module_name in self.drivers:
            return self.drivers[module_name]
        module = self.modules[module_name]
        drivers = {}
        connections = {}
        for bit in module.port_bits("input"):
            drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for cell_name, instance, pins in module.instances:
            pin_bits = {}
            if cell_name in self.modules:
                child = self.modules[cell_name]
                outputs = set(child.port_bits("output"))
                for pin, expression in pins.items():
                    bits = netlist.expression_bits(expression, module)
                    for pin_bit, net_bit in zip(child.bits(pin), bits):
                        pin_bits[pin_bit] = net_bit
                        if pin_bit in outputs:
                            drivers[net_bit] = ("instance", instance, pin_bit)
            else:
                cell = self.cells.get(cell_name)
                outputs = set(cell.outputs()) if cell else set()
                for pin, expression in pins.items():
                    bits = netlist.expression_bits(expression, module)
                    if len(bits) != 1:
                        continue
                    pin_bits[pin] = bits[0]
                    if pin in outputs:
                        drivers[bits[0]] = ("instance", instance, pin)
            connections[instance] = (cell_name, pin_bits)
        self.drivers[module_name] = drivers
        self.connections[module_name] = connections
        return drivers

    def trace(self, module_name, out_bit, path=""):
        """Follow a chain back from an output port bit to an input port bit."""
        drivers = self.driver_map(module_name)
        connections = self.connections[module_name]
        flops = []
        parity = 0
        bit = out_bit
        visited = set()
        while True:
            if bit in visited:
                raise ChainError(f"{path}{out_bit}: loop at net {bit}")
            visited.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                raise ChainError(f"{path}{out_bit}: net {path}{bit} has no driver")
            if driver[0] == "port":
                return bit, flops, parity
            if driver[0] == "assign":
                bit = driver[1]
                if bit.startswith("const:"):
                    raise ChainError(f"{path}{out_bit}: tied to constant {bit[6:]}")
                continue
            instance, pin = driver[1], driver[2]
            cell_name, pin_bits = connections[instance]
            if cell_name in self.modules:
                start, inner_flops, inner_parity = self.trace(cell_name, pin, f"{path}{instance}/")
                flops.extend(inner_flops)
                parity ^= inner_parity
                bit = pin_bits.get(start)
            else:
                cell = self.cells.get(cell_name)
                function = cell.single_input_function() if cell else None
                if cell is not None and cell.sequential and "SI" in cell.directions:
                    flops.append(f"{path}{instance}")
                    parity ^= 1 if pin == "QN" else 0
                    bit = pin_bits.get("SI")
                elif function is not None:
                    parity ^= 1 if function == "inverter" else 0
                    bit = pin_bits.get(cell.inputs()[0])
                else:
                    raise ChainError(f"{path}{out_bit}: passes through {cell_name} {path}{instance}/{pin}")
            if bit is None:
                raise ChainError(f"{path}{out_bit}: open input on {path}{instance}")
            if bit.startswith("const:"):
                raise ChainError(f"{path}{out_bit}: {path}{instance} takes constant {bit[6:]}")

    def scan_flops(self, module_name, path=""):
        flops = []
        for cell_name, instance, pins in self.modules[module_name].instances:
            if cell_name in self.modules:
                flops.extend(self.scan_flops(cell_name, f"{path}{instance}/"))
            else:
                cell = self.cells.get(cell_name)
                if cell is not None and cell.sequential and "SI" in cell.directions:
                    flops.append(f"{path}{instance}")
        return flops


def used_cells(modules, top):
    used = set()
    pending = [top]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        for cell_name, _, _ in modules[name].instances:
            if cell_name in modules:
                pending.append(cell_name)
            else:
                used.add(cell_name)
    return used


def write_cell_models(path, libraries, used, model_modules):
    """Cells from Liberty through Yosys, and a clock gate model of each gate used."""
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    script += f" write_verilog -noattr {path}.liberty.v"
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
    with open(f"{path}.liberty.v") as stream:
        text = stream.read()
    defined = set()
    kept = []
    for chunk in text.split("endmodule"):
        if "module " not in chunk:
            continue
        name = chunk.split("module ", 1)[1].split("(", 1)[0].strip()
        if name.startswith("ICG"):
            continue
        defined.add(name)
        kept.append(chunk + "endmodule\n")
    for name in sorted(used):
        if name.startswith("ICG") and name not in model_modules:
            kept.append(CLOCK_GATE_MODEL.format(name=name))
            defined.add(name)
        elif name.startswith(PHYSICAL_PREFIXES) and name not in defined:
            kept.append(f"module {name};\nendmodule\n")
            defined.add(name)
    with open(path, "w") as stream:
        stream.write("".join(kept))
    return defined


def write_wrapper(path, top, clocks):
    """Shift wrapper of the level: every clock on the shift clock, scan enable
    and test mode high, resets released, other inputs low."""
    chains = len(top.bits("scan_in"))
    lines = [
        "module scan_dut (",
        "  input shift_clk,",
        f"  input [{chains - 1}:0] scan_in,",
        f"  output [{chains - 1}:0] scan_out",
        ");",
        f"  {top.name} level (",
    ]
    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in ("scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction != "input":
            continue
        elif port in clocks:
            connections.append(f"    .{port}(shift_clk)")
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            connections.append(f"    .{port}(1'b1)")
        else:
            connections.append(f"    .{port}('0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


def main():
    options = arguments()
    started = time.time()
    os.makedirs(options.out, exist_ok=True)

    # Check the inputs
    missing = [path for path in options.netlist + options.model if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"scan shift: missing input {path}")
        print("SCAN SHIFT FAIL")
        return 1
    for path in options.netlist + options.model:
        print(f"scan shift: read {path} ({os.path.getsize(path)} bytes, "
              f"{time.strftime('%Y-%m-%d %H:%M', time.localtime(os.path.getmtime(path)))})")

    # Copy the netlists
    # The trace and the simulation then read the same text, even while a flow
    # writes the originals again. Fill, decap and tap cells are left out of the
    # copies, since they have no pins.
    copies = []
    for index, path in enumerate(options.netlist):
        copy = os.path.join(options.out, f"netlist_{index}_{os.path.basename(path)}")
        with open(path) as source, open(copy, "w") as target:
            for line in source:
                if not PHYSICAL_INSTANCE.match(line):
                    target.write(line)
        copies.append(copy)
    options.netlist = copies

    # Read netlists and cell functions
    libraries = library_files(options.platform)
    print(f"scan shift: cell functions from {len(libraries)} Liberty files of {options.platform}")
    cells = liberty.read(libraries)
    modules = netlist.read(options.netlist)
    if options.top not in modules:
        print(f"scan shift: module {options.top} is not in the netlists")
        print("SCAN SHIFT FAIL")
        return 1
    top = modules[options.top]
    model_modules = set()
    for path in options.model:
        model_modules |= set(netlist.read_module_names(path))
    used = used_cells(modules, options.top)
    physical = {name for name in used if name.startswith(PHYSICAL_PREFIXES)}
    unknown = sorted(name for name in used - physical if name not in cells and name not in model_modules)
    if unknown:
        print(f"scan shift: cells with no Liberty or model: {' '.join(unknown)}")
        print("SCAN SHIFT FAIL")
        return 1

    # Trace every chain back from its output
    tracer = Tracer(modules, cells)
    chains = len(top.bits("scan_out"))
    failures = 0
    expectations = []
    traced = []
    for chain in range(chains):
        try:
            start, flops, parity = tracer.trace(options.top, f"scan_out[{chain}]")
        except ChainError as error:
            print(f"scan shift: chain {chain} trace: {error}: FAIL")
            failures += 1
            expectations += [0, 0]
            continue
        status = "PASS" if start == f"scan_in[{chain}]" and flops else "FAIL"
        if status == "FAIL":
            failures += 1
        print(f"scan shift: chain {chain} traced from {start} to scan_out[{chain}], {len(flops)} flops, "
              f"parity {parity}: {status}")
        expectations += [len(flops), parity]
        traced.extend(flops)

    # Check that every scan flop is on exactly one chain
    every_flop = tracer.scan_flops(options.top)
    repeated = len(traced) - len(set(traced))
    unchained = sorted(set(every_flop) - set(traced))
    status = "PASS" if not repeated and not unchained else "FAIL"
    print(f"scan shift: {len(every_flop)} scan flops, {len(set(traced))} on chains, {len(unchained)} on none, "
          f"{repeated} on two: {status}")
    for flop in unchained[:10]:
        print(f"scan shift:   not on a chain: {flop}")
    if status == "FAIL":
        failures += 1

    if failures or options.trace_only:
        print(f"scan shift: {time.time() - started:.0f} s")
        print("SCAN SHIFT FAIL" if failures else "SCAN SHIFT TRACED")
        return 1 if failures else 0

    # Build the simulation
    cells_file = os.path.join(options.out, "cells.v")
    print(f"scan shift: cell models of {len(used)} cells into {cells_file}")
    write_cell_models(cells_file, libraries, used, model_modules)
    wrapper_file = os.path.join(options.out, "scan_dut.sv")
    write_wrapper(wrapper_file, top, options.clock)
    expect_file = os.path.join(options.out, "expect.hex")
    with open(expect_file, "w") as stream:
        stream.write("\n".join(format(value, "08x") for value in expectations) + "\n")
    cycles = max(expectations[0::2]) + 512
    # Compile the model without optimisation, which builds several times
    # faster and still shifts a few thousand cycles in seconds.
    build_dir = os.path.join(options.out, "obj")
    shutil.rmtree(build_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(options.threads), "--build-jobs", str(options.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", "--Mdir", build_dir,
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               f"-DSCAN_CHAINS={chains}", f"-DSCAN_CYCLES={cycles}",
               os.path.join(HERE, "scan_shift_tb.sv"), wrapper_file, cells_file] + options.model + options.netlist
    print(f"scan shift: building the simulation, {chains} chains, {cycles} cycles")
    log_path = os.path.join(options.out, "build.log")
    with open(log_path, "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        with open(log_path) as log:
            errors = [line.rstrip() for line in log if line.startswith("%Error")]
        for line in errors[:5]:
            print(f"scan shift: {line}")
        print(f"scan shift: the simulation did not build, see {log_path}")
        print("SCAN SHIFT FAIL")
        return 1
    print(f"scan shift: built in {time.time() - started:.0f} s")

    # Run the shift
    run = subprocess.run([os.path.join(build_dir, "Vscan_shift_tb"), f"+expect={expect_file}",
                          "+verilator+rand+reset+2", f"+verilator+seed+{options.seed}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    for line in run.stdout.splitlines():
        if line.startswith("scan shift") or "fatal" in line.lower() or "error" in line.lower():
            print(line)
    with open(os.path.join(options.out, "run.log"), "w") as log:
        log.write(run.stdout)
    passed = run.returncode == 0 and "scan shift: every chain shifts" in run.stdout
    print(f"scan shift: {time.time() - started:.0f} s")
    print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
