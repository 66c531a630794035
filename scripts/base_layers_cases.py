import os
import sys

import klayout.db as db

# Small layouts for the base-layer check's selftest, built from the kit's
# cell layouts: ten cells in a row, and the same row with a metal wire added,
# one cell moved by a site, one swapped for a cell of the same width, and a
# shape on a layer that the kit's map does not name.
out = sys.argv[1]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/gds")
libraries = [os.path.join(kit, "asap7sc7p5t_28_R_220121a.gds"), os.path.join(kit, "asap7sc7p5t_28_L_220121a.gds")]


def row(name, moved=False, swapped=None, wire=False, unknown=False):
    layout = db.Layout()
    for library in libraries:
        layout.read(library)
    top = layout.create_cell("ultx_chan")
    site = int(round(0.054 / layout.dbu))
    for index in range(10):
        cell = "NAND2xp5_ASAP7_75t_R"
        if swapped and index == 3:
            cell = swapped
        x = index * 8 * site + (site if moved and index == 5 else 0)
        top.insert(db.CellInstArray(layout.cell(cell).cell_index(), db.Trans(x, 0)))
    if wire:
        top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 40 * site, 72))
        top.shapes(layout.layer(21, 0)).insert(db.Box(0, 0, 72, 72))
    if unknown:
        top.shapes(layout.layer(150, 0)).insert(db.Box(0, 0, 72, 72))
    layout.write(os.path.join(out, name))


os.makedirs(out, exist_ok=True)
row("released.gds")
row("metal.gds", wire=True)
row("moved.gds", moved=True)
row("swapped_function.gds", swapped="NOR2xp33_ASAP7_75t_R")
row("swapped_vt.gds", swapped="NAND2xp5_ASAP7_75t_L")
row("unknown_layer.gds", unknown=True)
with open(os.path.join(out, "broken.gds"), "wb") as broken:
    broken.write(b"not a layout")
