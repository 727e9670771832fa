#!/usr/bin/env python3
"""Power by unit and group from the tables of power_breakdown.tcl."""

import argparse
import collections
import re
import sys

UNITS = {
    "a2a_slice": [
        (r"u_ports\.u_(gd|rx|gw|tx|wr|bg|sa|co)\.", "port skids"),
        (r"u_ports\.", "port registers"),
        (r"u_stage\.gen_bank", "staging bank collars"),
        (r"u_stage\.u_read", "staging read ports"),
        (r"u_stage\.u_write", "staging write ports"),
        (r"u_stage\.", "staging crossbar and arbiter"),
        (r"u_tx_gather\.", "transmit gather"),
        (r"u_tx_packer\.", "transmit packer"),
        (r"u_rx_window\.", "receive window"),
        (r"u_rx_stager\.", "receive stager"),
        (r"u_rx_scatter\.", "receive scatter"),
        (r"u_bist\.", "BIST"),
    ],
    "a2a_top": [
        (r"u_slice\d", "buffers into the slices"),
        (r"u_spine\.u_lane_pipes\.g_lane\[\d+\]\.u_(gd|wr|tx|rx)\.", "lane skid registers"),
        (r"u_spine\.u_lane_pipes\.u_(gq|crout)\.", "host_gq and net_crout skids"),
        (r"u_spine\.u_lane_pipes\.", "lane pipes, rest"),
        (r"u_spine\.u_walker\.g_walker", "slice walkers"),
        (r"u_spine\.u_walker\.u_mult", "walker multiplier"),
        (r"u_spine\.u_walker\.", "walker, shared part"),
        (r"u_spine\.u_table_store\.", "table store"),
        (r"u_spine\.u_csr\.", "CSR"),
        (r"u_spine\.u_apb_bridge\.", "APB bridge"),
        (r"u_spine\.u_mbist_ctrl\.", "MBIST controller"),
        (r"u_spine\.", "spine, other"),
    ],
}
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
MACRO = re.compile(r"^(fakeram|a2a_slice|sram)")
GROUPS = ["clock tree", "flop clock pins", "data", "SRAM", "leakage"]


def read_table(path):
    rows = {}
    with open(path) as table:
        head = table.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"]:
            sys.exit(f"power: {path} has no header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power: {path}: unparsed line {line!r}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("--tsv")
    parser.add_argument("--instances", help="the sign-off's own table of each instance's power")
    args = parser.parse_args()

    workload = read_table(f"{args.folder}/workload.tsv")
    clock_only = read_table(f"{args.folder}/clock_only.tsv")
    if set(workload) != set(clock_only):
        sys.exit("power: the two tables list different instances")
    if args.instances:
        signoff_total = sum(row[-1] for row in read_table(args.instances).values())
        own_total = sum(row[-1] for row in workload.values())
        if abs(own_total - signoff_total) > 1e-3 * signoff_total:
            sys.exit(f"power: total {own_total * 1e3:.3f} mW differs from the sign-off's {signoff_total * 1e3:.3f} mW")
        print(f"power: total {own_total * 1e3:.3f} mW, as the sign-off's table of instances")
    clock_cells = {line.strip() for line in open(f"{args.folder}/clock_cells.txt") if line.strip()}

    # Net graph: each driver's loads, with the top's ports as drivers and loads
    ports = {}
    for line in open(f"{args.folder}/ports.tsv"):
        name, direction = line.rstrip("\n").split("\t")
        ports[name] = direction
    loads = collections.defaultdict(set)
    for line in open(f"{args.folder}/nets.tsv"):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"power: nets.tsv: unparsed line {line!r}")
        net, drivers, sinks = fields[0], fields[1].split(), set(fields[2].split())
        if ports.get(net) == "input":
            drivers.append(f"port:{net}")
        elif ports.get(net) == "output":
            sinks.add(f"port:{net}")
        for driver in drivers:
            loads[driver].update(sinks)

    rules = [(re.compile(pattern), unit) for pattern, unit in UNITS[args.level]]

    def named_unit(name):
        for pattern, unit in rules:
            if pattern.match(name):
                return unit
        return None

    # Give an unnamed cell the unit that most of its nearest named loads have
    def traced_unit(name):
        seen = {name}
        level = [name]
        for _ in range(30):
            found = collections.Counter()
            following = []
            for inst in level:
                for load in loads.get(inst, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    unit = "ports" if load.startswith("port:") else named_unit(load)
                    if unit:
                        found[unit] += 1
                    else:
                        following.append(load)
            if found:
                return found.most_common(1)[0][0]
            if not following:
                break
            level = following
        return "unattributed"

    # Give a clock cell the unit of all the registers below it, or the shared trunk
    def clock_unit(name):
        seen = {name}
        level = [name]
        units = set()
        while level:
            following = []
            for inst in level:
                for load in loads.get(inst, ()):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in clock_cells:
                        following.append(load)
                    else:
                        units.add(named_unit(load) or "unattributed")
            level = following
        return next(iter(units)) if len(units) == 1 else "clock trunk, shared"

    power = collections.defaultdict(lambda: collections.defaultdict(float))
    flops = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in workload.items():
        if MACRO.match(cell):
            unit = named_unit(name) or "unattributed"
            power[unit]["SRAM" if not cell.startswith("a2a_slice") else "slice macros"] += total
            continue
        if name in clock_cells:
            unit = clock_unit(name)
            power[unit]["clock tree"] += internal + switching
        else:
            unit = named_unit(name) or traced_unit(name)
            if FLOP.match(cell):
                flops[unit] += 1
                clock_pin = clock_only[name][1]
                power[unit]["flop clock pins"] += clock_pin
                power[unit]["data"] += internal - clock_pin + switching
            else:
                power[unit]["data"] += internal + switching
        power[unit]["leakage"] += leakage

    columns = GROUPS
    order = [unit for _, unit in UNITS[args.level]]
    units = sorted(power, key=lambda unit: (order.index(unit) if unit in order else len(order), unit))
    width = max(len(unit) for unit in units + ["total"])
    print(f"{'unit':{width}s} {'flops':>6s} " + " ".join(f"{column:>15s}" for column in columns) + f" {'total':>9s}")
    sums = collections.defaultdict(float)
    for unit in units:
        row = power[unit]
        total = sum(row[column] for column in columns)
        for column in columns:
            sums[column] += row[column]
        print(f"{unit:{width}s} {flops[unit]:6d} " + " ".join(f"{row[column] * 1e3:15.3f}" for column in columns)
              + f" {total * 1e3:9.3f}")
    print(f"{'total':{width}s} {sum(flops.values()):6d} " + " ".join(f"{sums[column] * 1e3:15.3f}" for column in columns)
          + f" {sum(sums.values()) * 1e3:9.3f}")
    print("figures in mW")
    slices = sum(row["slice macros"] for row in power.values())
    if args.level == "a2a_top":
        print(f"the hardened slices are left out: their Liberty views carry {slices * 1e3:.3f} mW, and the "
              "sign-off counts each with its own run's power")

    if args.tsv:
        with open(args.tsv, "w") as table:
            table.write("unit\tflops\t" + "\t".join(columns) + "\n")
            for unit in units:
                table.write(f"{unit}\t{flops[unit]}\t" + "\t".join(f"{power[unit][column] * 1e3:.4f}" for column in columns) + "\n")


if __name__ == "__main__":
    main()
