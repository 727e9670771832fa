#!/usr/bin/env python3
"""Copy a netlist with output ports of its top module turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module's header and body
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"eq-port-drop: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", header.end())
    if end < 0:
        sys.exit(f"eq-port-drop: module {args.top} has no end in {args.netlist}")
    body = text[header.end():end]

    # Take each port out of the header and declare it as a wire
    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"eq-port-drop: {port} is not a port of {args.top}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"eq-port-drop: {count} output declarations of {port} in {args.top}")
        print(f"eq-port-drop: {port} is a wire in the copy")

    new_header = f"module {args.top}({', '.join(ports)});"
    with open(args.copy, "w") as copy:
        copy.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
