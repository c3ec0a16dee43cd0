#!/usr/bin/env python3
"""Netlist without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to turn into a wire")
    args = parser.parse_args()
    text = open(args.netlist).read()

    # Find the top module's header
    header = re.search(rf"\bmodule\s+\\?{re.escape(args.top)}\s*\((.*?)\);", text, re.S)
    if not header:
        print(f"drop_ports: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header[1].split(",")]
    kept = [name for name in names if name not in args.port]
    if len(names) - len(kept) != len(args.port):
        missing = sorted(set(args.port) - set(names))
        print(f"drop_ports: {args.top} has no port {', '.join(missing)}", file=sys.stderr)
        return 1
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # Turn each output declaration into a wire
    for port in args.port:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\g<2>{port};", body)
        if count != 1:
            print(f"drop_ports: no single output declaration of {port}", file=sys.stderr)
            return 1

    # Write the copy
    new_header = f"module {args.top}({', '.join(kept)});"
    with open(args.out, "w") as stream:
        stream.write(text[:header.start()] + new_header + body + text[body_end:])
    print(f"drop_ports: {args.out} has {len(kept)} ports of {len(names)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
