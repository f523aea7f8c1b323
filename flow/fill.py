# Metal and active fill

import math
import os
import re
import time

import pya

flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN_NAME"]
in_file = os.environ.get("GDS_MERGED", os.path.join(flow_dir, "gds", "merged.gds"))
out_file = os.environ.get("GDS_FINAL", os.path.join(flow_dir, "final.gds"))
report_file = os.environ.get("FILL_REPORT", os.path.join(flow_dir, "reports", "fill.rpt"))
tile_size = float(os.environ.get("FILL_TILE", "200"))
started = time.time()

print(f"Reading {in_file}")
layout = pya.Layout()
layout.read(in_file)
top = layout.cell(design)
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


# Sort the masters
# Standard cells are named in lower case after the library prefix. Every other
# master is a pad, a bond pad or a memory, and is filled around, never over.
standard = re.compile(r"sg13g2_[a-z0-9]")
masters = [layout.cell(index) for index in top.each_child_cell()]
masters = [cell for cell in masters if not cell.name.startswith("VIA_") and cell.name != "sealring"]
memories = [cell for cell in masters if cell.name.startswith("RM_IHPSG13")]
pads = [cell for cell in masters if not standard.match(cell.name) and not cell.name.startswith("RM_IHPSG13")]
print(f"{len(masters)} masters: {len(pads)} pad cells, {len(memories)} memories")

# Draw every master's outline on scratch layers
# The full extent is used, so that wells and guard rings that stand out of a
# cell's boundary are kept clear as well.
cell_outline = layout.layer(1000, 0)
pad_outline = layout.layer(1001, 0)
memory_outline = layout.layer(1002, 0)
for cell in masters:
    cell.shapes(cell_outline).insert(cell.bbox())
for cell in pads:
    cell.shapes(pad_outline).insert(cell.bbox())
for cell in memories:
    cell.shapes(memory_outline).insert(cell.bbox())

# Find the area inside the seal ring
seal = pya.Region(layout.cell("sealring").begin_shapes_rec(layout.layer(39, 0))).merged()
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("the seal ring encloses no area")
print(f"Inside the seal ring: {inside.bbox().to_dtype(dbu)}")


def keep(*pairs):
    return [layout.layer(number, datatype) for number, datatype in pairs]


# Fill layers
# Each entry gives the layers that the fill keeps clear and by how much, the
# outlines that it never enters and its shapes as (width, height, space),
# densest first. Metal fill stays within the 5 um width of MFil.a2 and
# TopMetal fill within 10 um. TopMetal fill keeps 3.05 um from TopMetal
# because fill at the minimum of exactly 3.0 um is flagged now and then.
metal_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
metal_shapes = [(4.0, 4.0, 1.0), (4.0, 4.0, 1.6), (3.0, 3.0, 1.6), (2.0, 2.0, 1.6), (2.0, 2.0, 2.5)]

# Aim each metal at a tile density
# Metal3 to Metal5 aim lower, because the pad cells carry much of these
# layers and the die's density must stay under 60%. Metal2 aims higher: the
# memories and pads carry little of it, and at 50% the die came to 31.1%
# against the 35% of M2.j, with seven 800 um windows of the logic band under
# the 25% of M2Fil.h (run 05).
targets = {"Metal1": 50, "Metal2": 65, "Metal3": 40, "Metal4": 40, "Metal5": 40}
specs = []
for name, number in metal_numbers.items():
    top_metal = name.startswith("TopMetal")
    over_memory = number > 50
    specs.append({
        "name": name,
        "fill": (number, 22),
        "drawn": layout.layer(number, 0),
        "keep": keep((number, 0), (number, 2), (number, 22), (number, 23), (number, 24), (26, 0), (160, 0)),
        "clearance": 3.05 if top_metal else 1.0,
        "outlines": [pad_outline] if over_memory else [pad_outline, memory_outline],
        "skip": pads if over_memory else pads + memories,
        "edge": 3.0,
        "shapes": [(8.0, 8.0, 3.05)] if top_metal else metal_shapes,
        "leftover": [] if top_metal else [(2.0, 2.0, 1.0), (1.0, 1.0, 0.8)],
        "target": targets.get(name),
    })

# Let Metal2 and Metal3 fill reach between the routes
# The vertical Metal2 and horizontal Metal3 routes of the logic band leave
# few gaps of 4 um, so at 1.0 um of clearance the band took little fill and
# its windows stayed under M2Fil.h and M3Fil.h. Both keep 0.45 um from drawn
# metal (MFil.c asks 0.42 um), Metal2 gets a denser pattern at the fill space
# of 0.6 um, and strips of the minimum width of 1 um along each layer's
# direction take the gaps between routes.
for spec in specs[1:3]:
    spec["clearance"] = 0.45
specs[1]["shapes"] = [(4.0, 4.0, 0.6)] + metal_shapes
specs[1]["leftover"] = [(2.0, 2.0, 1.0)]
specs[2]["leftover"] = [(2.0, 2.0, 1.0), (4.0, 1.0, 0.6), (2.0, 1.0, 0.6), (1.0, 1.0, 0.8)]

# Let Metal2 strips take the short channels
# Most of the room left between the logic band's Metal2 routes lies in
# channels 1.3 or 1.8 um wide and 1 to 6 um long, where a footprint, with half
# the space added to the clearance and on the global grid, rarely fits. The
# band's worst window thus came to 24.73% against the 25% of M2Fil.h (run 20).
# Strips of the minimum width go there at exactly the clearance and the space,
# longest first, each channel on its own origin.
specs[1]["strips"] = [(1.0, 5.0, 0.6), (1.0, 3.0, 0.6), (1.0, 2.0, 0.6), (1.0, 1.0, 0.6)]

# Let Metal1 fill reach between the rails
# The rails of a filler cell leave 3.34 um of Metal1 free. With 0.6 um of
# clearance to each rail, a 1.5 um tall shape with 0.6 um of space fits,
# which fills the runs of filler cells in the logic band.
specs[0]["clearance"] = 0.6
specs[0]["leftover"] = [(2.0, 2.0, 1.0), (1.0, 1.5, 0.6)]

# Activ and GatPoly fill
# The two share the free area in squares of 20 um, GatPoly taking one in four,
# so that they never cross and GFil.j (end cap over Activ fill) never applies.
# Both keep 2 um from every cell's extent, which covers the 1.1 um of AFil.c,
# GFil.d and GFil.e to the cells' own front-end layers.
front_end = keep((1, 0), (1, 23), (5, 0), (5, 23), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21))
zone_size = 20.0
for name, number, shape, gate_zone in (("Activ", 1, (3.6, 3.6, 1.2), False), ("GatPoly", 5, (4.0, 4.0, 1.0), True)):
    specs.append({"name": name, "fill": (number, 22), "keep": front_end, "clearance": 2.0, "outlines": [cell_outline],
                  "skip": masters, "edge": 6.0, "shapes": [shape], "leftover": [], "zone": gate_zone})


def zones(box, wanted):
    """The squares of the GatPoly zone (wanted) or of the Activ zone, within box."""
    region = pya.Region()
    step = um(zone_size)
    for i in range(box.left // step - 1, box.right // step + 1):
        for j in range(box.bottom // step - 1, box.top // step + 1):
            if (i % 2 == 0 and j % 2 == 0) == wanted:
                region.insert(pya.Box(i * step, j * step, (i + 1) * step, (j + 1) * step))
    return region & pya.Region(box)


# Make the fill cells
# A footprint is its shape grown by half the space, so that the shapes of two
# footprints side by side keep the full space.
def fill_cell(spec, width, height, space):
    cell = layout.create_cell(f"fill_{spec['name'].lower()}_{int(width * 1000)}_{int(height * 1000)}_{int(space * 1000)}")
    cell.shapes(layout.layer(*spec["fill"])).insert(pya.Box(0, 0, um(width), um(height)))
    footprint = pya.Box(-um(space / 2), -um(space / 2), um(width + space / 2), um(height + space / 2))
    return cell, footprint, um(width) * um(height)


for spec in specs:
    spec["cells"] = [fill_cell(spec, *shape) for shape in spec["shapes"]]
    spec["leftover_cells"] = [fill_cell(spec, *shape) for shape in spec["leftover"]]
    spec["strip_cells"] = [fill_cell(spec, *shape) for shape in spec.get("strips", [])]
    spec["skip"] = [cell.cell_index() for cell in spec["skip"]]
    spec["area"] = 0


def shapes_in(layers, box, skip):
    """The shapes of the layers that touch box, without the contents of the skipped cells."""
    region = pya.Region()
    for layer in layers:
        shapes = top.begin_shapes_rec_touching(layer, box)
        if skip:
            shapes.unselect_cells(skip)
        region.insert(shapes)
    return region


def place(entry, free):
    """Fill free with one fill cell in a trial cell: (trial cell, fill area, area left over).

    The leftover is worked out here, because fill_region returns nothing for
    a polygon that took no fill cell.
    """
    cell, footprint, area = entry
    trial = layout.create_cell("fill_trial")
    trial.fill_region(free, cell.cell_index(), footprint, None, None, pya.Vector(0, 0), None)
    used = pya.Region()
    count = 0
    for instance in trial.each_inst():
        for trans in instance.cell_inst.each_trans():
            used.insert(footprint.transformed(trans))
            count += 1
    return trial, area * count, free - used


def gap(first, second):
    dx = max(first.left - second.right, second.left - first.right, 0)
    dy = max(first.bottom - second.top, second.bottom - first.top, 0)
    return math.hypot(dx, dy)


def place_strips(entry, free):
    """Fill free with strips at their pitch, each part on its own origin: (trial cell, fill area, area left over).

    fill_region opens free into parts and gives each part its own origin, so
    strips of two parts can come closer than the space. Those are dropped, and
    their room is left over for the next, shorter strip.
    """
    cell, footprint, area = entry
    shape = cell.bbox()
    space = footprint.width() - shape.width()
    trial = layout.create_cell("fill_trial")
    trial.fill_region(free, cell.cell_index(), shape, pya.Vector(footprint.width(), 0),
                      pya.Vector(0, footprint.height()), None, None)
    strips = [shape.transformed(trans) for instance in trial.each_inst() for trans in instance.cell_inst.each_trans()]

    # Drop the strips that crowd one kept before
    kept = []
    near = {}
    for strip in strips:
        column, row = strip.left // footprint.width(), strip.bottom // footprint.height()
        neighbours = [other for i in (-1, 0, 1) for j in (-1, 0, 1) for other in near.get((column + i, row + j), [])]
        if all(gap(strip, other) >= space for other in neighbours):
            kept.append(strip)
            near.setdefault((column, row), []).append(strip)
    if len(kept) < len(strips):
        trial.clear_insts()
        for strip in kept:
            trial.insert(pya.CellInstArray(cell.cell_index(), pya.Trans(strip.p1 - shape.p1)))

    used = pya.Region()
    for strip in kept:
        used.insert(strip)
    return trial, area * len(kept), free - used.sized(space)


def accept(spec, trial, area):
    for instance in trial.each_inst():
        top.insert(instance.cell_inst)
    trial.delete()
    spec["area"] += area


# Fill tile by tile
# Metal fill aims the free part of each tile at the target density. The shape
# whose pattern density is nearest to what the free area needs is tried
# first, and the next denser one while it falls more than a tenth short. A
# tile that is still short gets smaller shapes in the leftovers. Routed tiles
# thus take less fill than empty ones, and no tile goes far past the target.
die = top.bbox()
step = um(tile_size)
tiles = [pya.Box(x, y, min(x + step, die.right), min(y + step, die.top))
         for x in range(die.left, die.right, step) for y in range(die.bottom, die.top, step)]
print(f"{len(tiles)} tiles of {tile_size:.0f} um")
for spec in specs:
    layer_started = time.time()
    clearance = um(spec["clearance"])
    allowed_area = inside.sized(-um(spec["edge"]))
    patterns = [area / footprint.area() for _, footprint, area in spec["cells"]]
    for tile in tiles:
        window = tile.enlarged(clearance, clearance)
        outlines = shapes_in(spec["outlines"], window, None)
        blocked = shapes_in(spec["keep"], window, spec["skip"]).sized(clearance) + outlines.sized(clearance)
        free = (allowed_area & pya.Region(tile)) - blocked
        if "zone" in spec:
            free &= zones(tile, spec["zone"])
        if free.is_empty():
            continue

        # Choose the shape
        choice = 0
        wanted = None
        if spec.get("target"):
            open_part = pya.Region(tile) - outlines
            drawn = shapes_in([spec["drawn"]], tile, spec["skip"]) & open_part
            wanted = spec["target"] / 100 * open_part.area() - drawn.area()
            if wanted <= 0:
                continue
            need = wanted / free.area()
            choice = min(range(len(patterns)), key=lambda index: abs(patterns[index] - need))
        trial, area, remaining = place(spec["cells"][choice], free)
        while wanted is not None and area < 0.9 * wanted and choice > 0:
            trial.delete()
            choice -= 1
            trial, area, remaining = place(spec["cells"][choice], free)
        accept(spec, trial, area)

        # Fill the leftovers with smaller shapes
        if wanted is not None and area < wanted:
            for entry in spec["leftover_cells"]:
                trial, area, remaining = place(entry, remaining)
                accept(spec, trial, area)

            # Fill the channels with strips
            if spec["strip_cells"]:
                space = um(spec["strips"][0][2])
                placed = shapes_in([layout.layer(*spec["fill"])], tile.enlarged(space, space), None)
                remaining = free - placed.sized(space)
                for entry in spec["strip_cells"]:
                    trial, area, remaining = place_strips(entry, remaining)
                    accept(spec, trial, area)
    spec["density"] = spec["area"] / die.area() * 100
    print(f"{spec['name']}: fill adds {spec['density']:.1f}% of the die in {time.time() - layer_started:.0f} s")

# Remove the scratch layers and the unused fill cells
for layer in (cell_outline, pad_outline, memory_outline):
    layout.delete_layer(layer)
for spec in specs:
    for cell, _, _ in spec["cells"] + spec["leftover_cells"] + spec["strip_cells"]:
        if cell.parent_cells() == 0:
            cell.delete()

# Write the report
os.makedirs(os.path.dirname(report_file), exist_ok=True)
with open(report_file, "w") as report:
    report.write(f"Fill added to {design}, as a share of the die of {die.area() * dbu * dbu / 1e6:.3f} mm2\n\n")
    report.write(f"{'Layer':<10} {'Fill %':>7}\n")
    for spec in specs:
        report.write(f"{spec['name']:<10} {spec['density']:>7.2f}\n")
print(f"Wrote {report_file}")

layout.write(out_file)
print(f"Wrote {out_file} ({os.path.getsize(out_file) // 1000000} MB) in {time.time() - started:.0f} s")
