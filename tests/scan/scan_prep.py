#!/usr/bin/env python3
# Scan shift simulation inputs

import argparse
import re
import sys
from pathlib import Path

FILL_CELL = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(\s*\)\s*;\s*$")
THRESHOLD = re.compile(r"(_ASAP7_75t_)(SL|L)\b")


def fail(message):
    print(f"scan-prep: FAIL {message}")
    sys.exit(1)


# Read a chain order file: header line per chain, one element a line below it
def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            match = re.fullmatch(r"chain (\d+) test_si\[(\d+)\] test_so\[(\d+)\] length (\d+) inversions (\d+)", line)
            if not match:
                fail(f"unparsed chain line in {path}: {line}")
            number, scan_in, scan_out, length, inversions = map(int, match.groups())
            if scan_in != scan_out:
                fail(f"chain {number} of {path} runs from port {scan_in} to port {scan_out}")
            chains.append({"port": scan_in, "length": length, "inversions": inversions, "elements": []})
            continue
        if not chains:
            fail(f"element before any chain line in {path}: {line}")
        fields = line.split()
        kind = fields[1] if len(fields) > 1 else "SDFH"
        chains[-1]["elements"].append((fields[0], kind))
    if not chains:
        fail(f"no chain in {path}")
    for chain in chains:
        flops = sum(1 for _, kind in chain["elements"] if kind == "SDFH")
        if flops != chain["length"]:
            fail(f"port {chain['port']} of {path} lists {flops} flops for length {chain['length']}")
    return chains


# Copy a netlist without fill cells and with every threshold flavour on the RVT models
def copy_netlist(source, target):
    kept = []
    dropped = 0
    for line in Path(source).read_text().splitlines(keepends=True):
        if FILL_CELL.match(line):
            dropped += 1
            continue
        kept.append(THRESHOLD.sub(r"\1R", line))
    Path(target).write_text("".join(kept))
    print(f"scan-prep: {source} copied to {target}, {dropped} fill and tap cells left out")
    return "".join(kept)


def escaped(name):
    return "\\" + name + " "


# Find a pin's connection of a chain element in netlist text
def pin_span(text, name, pin="SI"):
    start = text.find(" " + escaped(name) + " (")
    if start < 0:
        start = text.find(" " + name + " (")
    if start < 0:
        fail(f"element {name} not found in the netlist")
    end = text.find(";", start)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        fail(f"element {name} has no {pin} connection")
    return start + match.start(1), start + match.end(1)


def si_span(text, name):
    return pin_span(text, name, "SI")


# Break the netlist on purpose: cut a chain at an element, exchange the scan inputs of two chains,
# or hold one element's scan enable low, so that it takes its D input in shift
def mutate(text, chains, spec):
    by_port = {chain["port"]: chain for chain in chains}
    kind, _, rest = spec.partition(":")
    if kind == "cut":
        port, index = map(int, rest.split(":"))
        name = by_port[port]["elements"][index][0]
        begin, end = si_span(text, name)
        print(f"scan-prep: cutting chain at port {port} before element {index} ({name}), was {text[begin:end]}")
        return text[:begin] + "1'b0" + text[end:]
    if kind == "cross":
        first, second, index = map(int, rest.split(":"))
        names = [by_port[port]["elements"][index][0] for port in (first, second)]
        spans = [si_span(text, name) for name in names]
        nets = [text[begin:end] for begin, end in spans]
        print(f"scan-prep: exchanging the scan inputs of {names[0]} ({nets[0]}) and {names[1]} ({nets[1]})")
        for (begin, end), net in sorted(zip(spans, reversed(nets)), reverse=True):
            text = text[:begin] + net + text[end:]
        return text
    if kind == "capture":
        port, index = map(int, rest.split(":"))
        name = by_port[port]["elements"][index][0]
        begin, end = pin_span(text, name, "SE")
        print(f"scan-prep: holding the scan enable of element {index} of port {port} ({name}) low, was {text[begin:end]}")
        return text[:begin] + "1'b0" + text[end:]
    fail(f"unknown change {spec}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slice-chains", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-chains")
    parser.add_argument("--slices", type=int, default=4)
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("--mutate", help="cut:PORT:INDEX, cross:PORT:PORT:INDEX or capture:PORT:INDEX, on the outermost level")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.slice_netlist, args.slice_chains, args.top_netlist, args.top_chains):
        if path and not Path(path).is_file():
            fail(f"missing {path}")

    # Collect the chains of every port
    slice_chains = read_chains(args.slice_chains)
    ports = {}
    if args.top_netlist:
        top_chains = read_chains(args.top_chains)
        for number in range(args.slices):
            for chain in slice_chains:
                ports[12 * number + chain["port"]] = chain
        for chain in top_chains:
            ports[chain["port"]] = chain
        outer = top_chains
    else:
        for chain in slice_chains:
            ports[chain["port"]] = chain
        outer = slice_chains
    missing = [port for port in range(args.ports) if port not in ports]
    if missing or len(ports) != args.ports:
        fail(f"expected chains on ports 0 to {args.ports - 1}, missing {missing}, found {sorted(ports)}")

    # Copy the netlists, with the change on the outermost one
    slice_text = copy_netlist(args.slice_netlist, out / "a2a_slice.v")
    netlists = [out / "a2a_slice.v"]
    if args.top_netlist:
        top_text = copy_netlist(args.top_netlist, out / "a2a_top.v")
        netlists.append(out / "a2a_top.v")
        if args.mutate:
            (out / "a2a_top.v").write_text(mutate(top_text, outer, args.mutate))
    elif args.mutate:
        (out / "a2a_slice.v").write_text(mutate(slice_text, outer, args.mutate))

    # Write lengths and inversions for the testbench
    with open(out / "chains.mem", "w") as file:
        for port in range(args.ports):
            file.write(f"{ports[port]['length']:08x} {ports[port]['inversions']:08x}\n")
    lengths = [ports[port]["length"] for port in range(args.ports)]
    print(f"scan-prep: {args.ports} chains, lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(lengths)} flops in all")
    (out / "netlists.f").write_text("".join(f"{path}\n" for path in netlists))


if __name__ == "__main__":
    main()
