"""Copy of a GDS without its antenna diodes, as a bad input for the boundary antenna check."""

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
diode = layout.cell("sg13g2_antennanp")
removed = 0
if diode is not None:
    for inst in list(top.each_inst()):
        if inst.cell_index == diode.cell_index():
            inst.delete()
            removed += 1
layout.write(sys.argv[2])
print(f"strip diodes: removed {removed} diodes from {top.name}")
