import re
import sys

import klayout.db as db

# SETTINGS
# Given by make as -rd NAME=VALUE.
gds_file = globals()["gds_file"]
lef_file = globals()["lef_file"]
top_name = globals()["top"]


def fail(text):
    print(f"FAIL gds: {text}")
    sys.exit(1)


# OUTLINE FROM THE ABSTRACT
with open(lef_file) as channel:
    lef = channel.read()
size = re.search(r"^\s*MACRO " + re.escape(top_name) + r"\s*$.*?^\s*SIZE (\S+) BY (\S+) ;", lef, re.M | re.S)
if size is None:
    fail(f"{lef_file} gives no SIZE for {top_name}")
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"{gds_file} cannot be read: {error}")
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{gds_file} has top cells {tops}, not {top_name} alone")
box = layout.cell(top_name).dbbox()
if (abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or abs(box.right - width) > 1e-6
        or abs(box.top - height) > 1e-6):
    fail(f"{top_name} spans {box} in the GDS, against 0,0 to {width},{height} in the LEF")
print(f"PASS gds: {top_name} alone on top, {box.width():.3f} x {box.height():.3f} um as in the LEF, "
      f"{layout.cells()} cells")
