# IR drop across both levels
#
# Adds the slice's own worst drop of each rail, from the slice's sign-off report, to the top's
# drop at each slice instance, from the top's sign-off voltage files, and holds the sum to the
# limit per rail.

import csv
import json
import re
import sys

top_ir_dir, slice_report, limit_text, supply_text = sys.argv[1:5]
limit = float(limit_text)
supply = float(supply_text)
instances = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
failures = 0
items = 0

# Read the slice's own drop of each rail
with open(slice_report) as stream:
    report = json.load(stream)
slice_drop = {}
for item in report["checks"]["ir"]["items"]:
    match = re.fullmatch(r"drop/(VDD|VSS)", item["name"])
    if not match:
        sys.exit(f"ir-sum: unparsed item {item['name']} in {slice_report}")
    value = re.match(r"([0-9.]+) %", item["text"])
    if not value:
        sys.exit(f"ir-sum: unparsed drop '{item['text']}' in {slice_report}")
    slice_drop[match.group(1)] = float(value.group(1))
for net in ("VDD", "VSS"):
    if net not in slice_drop:
        sys.exit(f"ir-sum: no {net} drop in {slice_report}")
    print(f"ir-sum: slice {net} drop {slice_drop[net]:.2f}%")

# Read the top's drop at each slice instance
for net in ("VDD", "VSS"):
    top_drop = {}
    worst = (0.0, "")
    path = f"{top_ir_dir}/{net}.voltage.csv"
    with open(path) as stream:
        rows = csv.reader(stream)
        if next(rows) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"ir-sum: unexpected header in {path}")
        for row in rows:
            if len(row) != 6:
                sys.exit(f"ir-sum: unparsed line in {path}: {row}")
            voltage = float(row[5])
            drop = (supply - voltage if net == "VDD" else voltage) / supply * 100
            if drop > worst[0]:
                worst = (drop, row[0])
            if row[0] in instances:
                top_drop[row[0]] = max(top_drop.get(row[0], 0.0), drop)
    print(f"ir-sum: top {net} worst drop {worst[0]:.2f}% at {worst[1]}")

    # Add the levels at each slice
    for instance in instances:
        if instance not in top_drop:
            sys.exit(f"ir-sum: no {net} voltage for {instance} in {path}")
        total = top_drop[instance] + slice_drop[net]
        items += 1
        verdict = "pass" if total <= limit else "FAIL"
        if total > limit:
            failures += 1
        print(f"ir-sum: {verdict} {net} {instance}: top {top_drop[instance]:.2f}% + slice "
              f"{slice_drop[net]:.2f}% = {total:.2f}% (at most {limit:g}%)")

print(f"ir-sum: {items} items, {failures} failures")
sys.exit(1 if failures else 0)
