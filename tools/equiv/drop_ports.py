#!/usr/bin/env python3
"""Copy a gate netlist, with the named output ports of its top turned into inner wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    args = parser.parse_args()

    text = args.netlist.read_text()
    if not args.port:
        args.copy.write_text(text)
        return

    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    ports = header.group(1)
    for port in args.port:
        ports, found = re.subn(rf"(,\s*)?\b{re.escape(port)}\b(\s*,)?",
                               lambda match: "," if match.group(1) and match.group(2) else "", ports, count=1)
        body, declared = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                                 rf"\1wire\2{port};", body, count=1, flags=re.M)
        if not found or not declared:
            sys.exit(f"drop_ports: {args.top} has no output {port}")
    args.copy.write_text(text[:header.start(1)] + ports + text[header.end(1):header.end()] + body + text[end:])


if __name__ == "__main__":
    main()
