# Load check of a hand-off GDS

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--filled", nargs="*", default=[], help="cells that must hold shapes")
parser.add_argument("--empty", nargs="*", default=[], help="cells that are allowed to stay empty")
arguments = parser.parse_args()
name = arguments.gds.split("/")[-1]


def fail(message):
    print(f"handoff: FAIL gds {name}: {message}")
    sys.exit(1)


# Read the layout and find its one top cell
layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(str(error).splitlines()[0])
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"top cells {tops}, expected {arguments.top}")
top = layout.cell(arguments.top)

# Check the merged blocks and the cells left empty
for cell_name in arguments.filled + arguments.empty:
    if not layout.has_cell(cell_name):
        fail(f"no cell {cell_name}")
for cell_name in arguments.filled:
    if layout.cell(cell_name).is_empty():
        fail(f"cell {cell_name} is empty")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("VIA"))
unexpected = [cell_name for cell_name in empty if cell_name not in arguments.empty]
if unexpected:
    fail(f"empty cells {unexpected[:5]}")

box = top.dbbox()
print(
    f"handoff: loaded gds {name}: top cell {arguments.top}, {box.width():.3f} x {box.height():.3f} um, "
    f"{layout.cells()} cells, {layout.layers()} layers, "
    f"filled {' '.join(arguments.filled) or 'none named'}, empty {' '.join(empty) or 'none'}"
)
