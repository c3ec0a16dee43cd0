#!/usr/bin/env python3
"""Frozen-check exceptions of an ECO: the gates it swept."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("swept", help="names of the swept gates, one a line, as the ECO run wrote them")
    parser.add_argument("--out", required=True, help="TOML file to write")
    parser.add_argument("--check", action="store_true", help="fail if --out differs instead of writing it")
    args = parser.parse_args()

    # Read the swept gates
    with open(args.swept) as stream:
        swept = sorted(line.strip() for line in stream if line.strip())
    if not swept:
        sys.exit(f"eco_frozen: no swept gates in {args.swept}")

    # Write the exceptions
    # Sign-off's frozen check leaves the kit's fill out, and fails on an
    # exception that matches no change, so fill is not listed.
    lines = [
        "# Written by scripts/eco_frozen.py from the gates that the ECO swept (make eco1-frozen); do not edit",
        "[frozen]",
        "except = [",
    ]
    lines += [f"  {json.dumps(name)}," for name in swept]
    lines += ["]", ""]
    text = "\n".join(lines)
    if args.check:
        try:
            with open(args.out) as stream:
                committed = stream.read()
        except FileNotFoundError:
            committed = None
        if committed != text:
            print(f"eco_frozen: {args.out} does not list the {len(swept)} gates that this run swept; run make eco1-frozen")
            return 1
        print(f"eco_frozen: {args.out} lists the {len(swept)} swept gates of this run")
        return 0
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"eco_frozen: wrote {args.out} with {len(swept)} swept gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
