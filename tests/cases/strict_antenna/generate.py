# Antenna test layouts

import os

import pya

# Two gates of 0.5 x 2 um (2 um2 together) under GatPoly 5/0 over Activ 1/0,
# joined through Cont and a Metal1 strip (5 um2) and Via1 to a Metal2 plate.
# The cumulative Metal2 ratio is therefore (5 + plate area) / 2.
PLATES = {"fail": 516.0, "margin": 415.6, "clean": 95.0}
PLATE_WIDTH = 10.0

# Place the gates through a mirrored and a rotated level of hierarchy, so the
# markers have to be moved into the top cell. The gate centres (1, 1) and
# (5, 1) land at (71, 221) and (71, 225) in the top cell.
LEAF_TRANS = pya.DCplxTrans(1, 0, True, pya.DVector(20, 30))
BLOCK_TRANS = pya.DCplxTrans(1, 90, False, pya.DVector(100, 200))

work = globals().get("work")
if not work:
    raise RuntimeError("give the output folder with -rd work=DIR")
os.makedirs(work, exist_ok=True)

for case, plate_area in PLATES.items():
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    block = layout.create_cell("BLOCK")
    leaf = layout.create_cell("LEAF")

    # Draw the gates and their contact stack
    shapes = [
        ((1, 0), pya.DBox(0, 0, 6, 2)),
        ((8, 0), pya.DBox(0.5, 2.5, 5.5, 3.5)),
        ((19, 0), pya.DBox(0.905, 2.905, 1.095, 3.095)),
    ]
    for offset in (0, 4):
        shapes += [
            ((5, 0), pya.DBox(0.75 + offset, -0.5, 1.25 + offset, 2.5)),
            ((5, 0), pya.DBox(0.5 + offset, 2.5, 1.5 + offset, 3.5)),
            ((6, 0), pya.DBox(0.92 + offset, 2.92, 1.08 + offset, 3.08)),
        ]
    for (layer, datatype), box in shapes:
        leaf.shapes(layout.layer(layer, datatype)).insert(box)

    # Draw the Metal2 plate
    # The margin case draws it in the top cell, so that its net crosses the
    # hierarchy and the marker is reported in the top cell.
    plate = pya.DBox(0.5, 2.5, 0.5 + PLATE_WIDTH, 2.5 + plate_area / PLATE_WIDTH)
    if case == "margin":
        top.shapes(layout.layer(10, 0)).insert(plate.transformed(BLOCK_TRANS * LEAF_TRANS))
    else:
        leaf.shapes(layout.layer(10, 0)).insert(plate)

    # Place the cells
    block.insert(pya.DCellInstArray(leaf.cell_index(), LEAF_TRANS))
    instance = top.insert(pya.DCellInstArray(block.cell_index(), BLOCK_TRANS))
    instance.set_property(1, "u_block")

    path = os.path.join(work, f"{case}.gds")
    layout.write(path)
    print(f"strict antenna cases: wrote {path} (Metal2 ratio {(5 + plate_area) / 2:.1f})")
