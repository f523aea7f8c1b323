# GDS merge

import os
import re
import subprocess
import sys

import pya

flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN_NAME"]
kit_dir = os.environ["KIT_DIR"]
pdk_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
def_file = os.environ.get("GDS_DEF", os.path.join(flow_dir, "final.def"))
out_file = os.environ.get("GDS_MERGED", os.path.join(flow_dir, "gds", "merged.gds"))
work_dir = os.path.dirname(out_file)
os.makedirs(work_dir, exist_ok=True)
failures = []

# Write a run-time copy of the technology
# KLayout looks for a .lyt's LEF files from the DEF's folder, and a via whose
# LEF it cannot find is dropped with only a warning. The copy therefore names
# every LEF and the layer map by its absolute path.
lef_files = [os.path.join(kit_dir, "lef", "sg13g2_tech.lef"), os.path.join(kit_dir, "lef", "sg13g2_stdcell.lef")]
lef_files += os.environ["ADDITIONAL_LEFS"].split()
for path in lef_files:
    if not os.path.isfile(path):
        raise RuntimeError(f"missing LEF {path}")
tech = pya.Technology()
tech.load(os.path.join(kit_dir, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.map_file = os.path.join(kit_dir, "sg13g2.map")
options.lefdef_config.read_lef_with_def = True
tech.load_layout_options = options
tech_copy = os.path.join(work_dir, "klayout.lyt")
tech.save(tech_copy)
print(f"Wrote {tech_copy} with {len(lef_files)} LEF files")

# Read the DEF
print(f"Reading {def_file}")
layout = pya.Layout()
layout.read(def_file, options)
if not layout.has_cell(design):
    raise RuntimeError(f"{def_file} holds no cell {design}")
top = layout.cell(design)
masters = sorted({layout.cell(index).name for index in top.each_child_cell()} - {""})
vias = [name for name in masters if name.startswith("VIA_")]
masters = [name for name in masters if not name.startswith("VIA_")]
print(f"{len(masters)} masters and {len(vias)} via cells under {design}")

# Empty the LEF views of the masters
for name in masters:
    layout.cell(name).clear()

# Copy each master's layout from its library
# Reading the libraries into one layout would add the shapes of a shared cell
# twice, because the two memories hold bit cells of the same names. Each
# library is copied through a cell mapping of its own instead, which gives
# the second memory renamed copies of those cells.
libraries = [
    os.path.join(pdk_dir, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
    os.path.join(pdk_dir, "libs.ref", "sg13g2_io", "gds", "sg13g2_io.gds"),
    os.path.join(kit_dir, "gds", "bondpad_70x70.gds"),
]
libraries += [os.path.join(pdk_dir, "libs.ref", "sg13g2_sram", "gds", f"{macro}.gds") for macro in os.environ["SRAM_MACROS"].split()]
source_of = {}
for path in libraries:
    library = pya.Layout()
    library.read(path)
    found = [name for name in masters if name not in source_of and library.has_cell(name)]
    if not found:
        continue
    mapping = pya.CellMapping()
    mapping.for_multi_cells_full(layout, [layout.cell(name).cell_index() for name in found],
                                 library, [library.cell(name).cell_index() for name in found])
    layout.copy_tree_shapes(library, mapping)
    for name in found:
        source_of[name] = path
    print(f"Took {len(found)} masters from {os.path.basename(path)}")

# Check that every master has its layout
missing = [name for name in masters if name not in source_of]
if missing:
    failures.append(f"{len(missing)} masters have no GDS: {' '.join(missing[:10])}")

# Check for empty cells
# The kit's memories hold bit-cell placeholders that are empty on purpose.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
allowed = [name for name in empty if allowed_empty.match(name)]
empty = [name for name in empty if not allowed_empty.match(name)]
print(f"{len(allowed)} empty memory placeholder cells")
if empty:
    failures.append(f"{len(empty)} cells are empty: {' '.join(empty[:10])}")

# Check that every via in the routing has its cell
# A via whose LEF was not found leaves no cell, so the DEF's own list of the
# vias that it places is held against the layout.
with open(def_file) as stream:
    text = stream.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)[1])
via_names = set(re.findall(r"^\s*- (\S+)", text.partition("\nVIAS ")[2].partition("\nEND VIAS")[0], re.M))
with open(lef_files[0]) as stream:
    via_names |= set(re.findall(r"^\s*VIA\s+(\S+)", stream.read(), re.M | re.I))
routing = text.partition("\nSPECIALNETS ")[2] + text.partition("\nNETS ")[2]
used = {word for word in re.findall(r"\) (\w+)(?= |\n|;)", routing) if word in via_names}
lost = sorted(name for name in used if not layout.has_cell(f"VIA_{name}") or layout.cell(f"VIA_{name}").is_empty())
via_count = sum(1 for instance in top.each_inst() if instance.cell.name.startswith("VIA_") for _ in range(instance.size()))
print(f"{len(used)} via kinds in the routing, {via_count} vias placed")
if lost:
    failures.append(f"{len(lost)} via kinds have no layout: {' '.join(lost[:10])}")
if via_count == 0:
    failures.append("no via was placed")

# Check every instance against its DEF place
# A master that KLayout does not find in a LEF is read as a dummy of no size,
# which puts its flipped and rotated instances in the wrong place.
components = text.partition("\nCOMPONENTS ")[2].partition("\nEND COMPONENTS")[0]
expected = {}
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", components, re.M):
    expected[name.replace("\\", "")] = pya.DPoint(int(x) / units, int(y) / units)
boundary = layout.layer(189, 4)
outline = {}
misplaced = []
placed = 0
for instance in top.each_inst():
    name = instance.property(1)
    if name is None:
        continue
    cell = instance.cell
    if cell.cell_index() not in outline:
        box = cell.dbbox_per_layer(boundary)
        outline[cell.cell_index()] = box if not box.empty() else cell.dbbox()
    corner = outline[cell.cell_index()].transformed(instance.dcplx_trans).p1
    want = expected.pop(name.replace("\\", ""), None)
    placed += 1
    if want is None or corner.distance(want) > 0.001:
        misplaced.append(f"{name} ({cell.name}) at {corner}, DEF {want}")
print(f"{placed} instances checked against the DEF")
if misplaced:
    failures.append(f"{len(misplaced)} instances are not at their DEF place: {'; '.join(misplaced[:5])}")
if expected:
    failures.append(f"{len(expected)} DEF components are missing or unplaced: {' '.join(list(expected)[:5])}")

# Read the die from the DEF
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
die_box = pya.DBox(*(int(value) / units for value in die.groups()))
print(f"Die {die_box.width():.2f} x {die_box.height():.2f} um")

# Draw the seal ring with the kit's script
# The script's width is the ring's extent in y and its height the extent in x.
seal_file = os.path.join(work_dir, "sealring.gds")
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=os.path.join(pdk_dir, "libs.tech", "klayout"))
command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(pdk_dir, "libs.tech", "klayout", "tech", "scripts", "sealring.py"),
           "-rd", f"width={die_box.height():.3f}", "-rd", f"height={die_box.width():.3f}", "-rd", f"output={seal_file}"]
if os.path.exists(seal_file):
    os.remove(seal_file)
result = subprocess.run(command, env=environment, capture_output=True, text=True)
if result.returncode != 0 or not os.path.exists(seal_file):
    raise RuntimeError(f"sealring.py failed: {result.stdout[-500:]} {result.stderr[-500:]}")

# Place the seal ring in the top cell
seal_layout = pya.Layout()
seal_layout.read(seal_file)
seal_source = seal_layout.cell("sealring")
seal_cell = layout.create_cell("sealring")
seal_cell.copy_tree(seal_source)
seal_box = seal_cell.dbbox()
offset = pya.DVector(die_box.left - seal_box.left, die_box.bottom - seal_box.bottom)
top.insert(pya.DCellInstArray(seal_cell.cell_index(), pya.DTrans(offset)))
seal_box = seal_box.moved(offset)
print(f"Seal ring {seal_box}")
if seal_box != die_box:
    failures.append(f"seal ring {seal_box} is not the die {die_box}")

# Check that nothing lies outside the die
if not die_box.contains(top.dbbox().p1) or not die_box.contains(top.dbbox().p2):
    failures.append(f"layout {top.dbbox()} reaches outside the die {die_box}")

# Write the layout without the unused cells
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
output.write(out_file)
print(f"Wrote {out_file} ({os.path.getsize(out_file) // 1000000} MB, {output.cells()} cells)")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    sys.exit(1)
print("GDS merge passed")
