#!/usr/bin/env python3
# Launch to first beat of every bank

import argparse
import sys


def read_trace(path):
    """Return the bank SRAM read edges and the first-beat edges, counted in clk edges."""
    scopes = []
    ids = {}
    with open(path) as trace:
        for line in trace:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                ids.setdefault(words[3], []).append((".".join(scopes), words[4], int(words[2])))
            elif words[0] == "$enddefinitions":
                break

        # Pick the watched signals
        clock = None
        valids = set()
        enables = {}
        widths = {}
        for code, names in ids.items():
            for scope, name, width in names:
                if scope.endswith(".dut") and name == "clk":
                    clock = code
                if scope.endswith(".dut") and name.startswith("dfi_rddata_valid_p"):
                    valids.add(code)
                if name in ("ce_in", "we_in"):
                    enables.setdefault(scope, {})[name] = code
                if name == "rd_out":
                    widths[scope] = width
        srams = {scope: pins for scope, pins in enables.items() if widths.get(scope) == 128 and len(pins) == 2}
        if clock is None or len(valids) != 2:
            raise SystemExit(f"launch_to_beat: {path} lacks the DUT clock or the two DFI read valids")
        watched = {clock} | valids | {code for pins in srams.values() for code in pins.values()}

        # Replay the value changes
        # Inputs are sampled before each rising edge.
        value = {code: "x" for code in watched}
        before = dict(value)
        edge = 0
        reads = {scope: [] for scope in srams}
        beats = []

        def close_step():
            nonlocal edge
            if before[clock] == "0" and value[clock] == "1":
                edge += 1
                for scope, pins in srams.items():
                    if before[pins["ce_in"]] == "1" and before[pins["we_in"]] == "0":
                        reads[scope].append(edge)
                if all(before[code] != "1" for code in valids) and any(value[code] == "1" for code in valids):
                    beats.append(edge)

        for line in trace:
            if line.startswith("#"):
                close_step()
                before.update(value)
            elif line[0] in "01xz" and line[1:].strip() in watched:
                value[line[1:].strip()] = line[0]
        close_step()
    return reads, beats


def main():
    parser = argparse.ArgumentParser(description="Launch to first beat of every bank from a VCD trace")
    parser.add_argument("trace")
    parser.add_argument("--banks", type=int, default=32)
    parser.add_argument("--limit", type=int, default=9, help="cycles allowed from launch to first beat")
    args = parser.parse_args()

    reads, beats = read_trace(args.trace)
    print(f"launch_to_beat: {len(reads)} data SRAMs, {len(beats)} bursts at the DFI")

    # Pair launches with first beats
    # Each burst's first SRAM read takes the next first beat, oldest first.
    launches = []
    for scope, edges in reads.items():
        for index, edge in enumerate(edges):
            if index == 0 or edges[index - 1] < edge - 1:
                launches.append((edge, scope))
    launches.sort()
    latency = {}
    pending = list(launches)
    for beat in beats:
        if pending and pending[0][0] < beat:
            launch, scope = pending.pop(0)
            latency.setdefault(scope, set()).add(beat - launch)

    failures = []
    for scope in sorted(reads):
        cycles = sorted(latency.get(scope, []))
        bank = scope.split(".dut.", 1)[-1]
        print(f"  {bank}: {', '.join(str(c) for c in cycles) if cycles else 'no read'}")
    measured = set().union(*latency.values()) if latency else set()
    if len(latency) < args.banks:
        failures.append(f"{len(latency)} banks measured, {args.banks} expected")
    if len(measured) > 1:
        failures.append(f"latency differs between banks: {sorted(measured)} cycles")
    if measured and max(measured) > args.limit:
        failures.append(f"latency {max(measured)} cycles is above the limit of {args.limit}")
    if pending:
        failures.append(f"{len(pending)} launches with no burst at the DFI")

    for failure in failures:
        print(f"launch_to_beat: FAIL: {failure}")
    if failures:
        return 1
    print(f"launch_to_beat: PASS: {min(measured)} cycles from launch to first beat in all {len(latency)} banks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
