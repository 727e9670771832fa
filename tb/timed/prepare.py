#!/usr/bin/env python3
# Timed slice sources for the top bench

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="routed slice netlist")
parser.add_argument("--top", required=True, help="top RTL")
parser.add_argument("--instance", required=True, help="slice instance that runs timed")
parser.add_argument("--input-arrival", default="0ns", help="input arrival after the clock at the slice pin")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Rename the routed slice and its SRAMs
netlist = Path(args.netlist).read_text()
netlist, count = re.subn(r"^module a2a_slice \(", "module a2a_slice_routed (", netlist, flags=re.M)
if count != 1:
    sys.exit("prepare: no module a2a_slice in the netlist")
netlist, physical = re.subn(r"^\s*(?:FILLER|TAPCELL|DECAP)\w* \S+ \(\);\n", "", netlist, flags=re.M)
netlist, rams = re.subn(r"^(\s*)fakeram_256x64 ", r"\1fakeram_256x64_timed ", netlist, flags=re.M)
print(f"prepare: {physical} cells without pins dropped, {rams} SRAMs take their access time")

(out / "slice_routed.v").write_text(netlist)

# Ports of the routed slice
header = netlist[netlist.index("module a2a_slice_routed"):]
ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", header.split("endmodule")[0], flags=re.M)
if not ports:
    sys.exit("prepare: no ports in the netlist")

# Wrapper that delays every input but the clock to the slice's input arrival
lines = ["// Timed slice", "", "module a2a_slice_timed #(", f"  parameter realtime INPUT_ARRIVAL = {args.input_arrival}", ") ("]
lines += [f"  {direction} wire {width or ''} {name}{',' if i < len(ports) - 1 else ''}"
          for i, (direction, width, name) in enumerate(ports)]
lines += [");", ""]
for direction, width, name in ports:
    if direction == "input" and name != "core_clk":
        lines.append(f"  wire {width or ''} {name}_late;")
        lines.append(f"  assign #(INPUT_ARRIVAL) {name}_late = {name};")
connections = [f"    .{name}({name}_late)" if direction == "input" and name != "core_clk" else f"    .{name}({name})"
               for direction, width, name in ports]
lines += ["", "  a2a_slice_routed u_routed (", ",\n".join(connections), "  );", "",
          "  string sdf;", "",
          "  initial begin",
          '    if ($value$plusargs("sdf=%s", sdf)) begin',
          '      $display("[timed] %m: annotating %s, inputs %0t after the clock", sdf, INPUT_ARRIVAL);',
          "      $sdf_annotate(sdf, u_routed, , , \"MAXIMUM\");",
          "    end else begin",
          '      $error("[timed] %m: no +sdf= file");',
          "    end",
          "  end", "", "endmodule", ""]
(out / "a2a_slice_timed.sv").write_text("\n".join(lines))

# Top with one slice instance timed
top = Path(args.top).read_text()
top, count = re.subn(rf"^(\s*)a2a_slice {re.escape(args.instance)} \(", rf"\1a2a_slice_timed {args.instance} (", top, flags=re.M)
if count != 1:
    sys.exit(f"prepare: instance {args.instance} not found in {args.top}")
(out / "a2a_top.sv").write_text(top)
print(f"prepare: {args.instance} timed, {len(ports)} ports, sources in {out}")
