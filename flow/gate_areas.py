# Effective gate areas

import os
import re
import sys

import pya

pdk_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
sram_dir = os.path.join(pdk_dir, "libs.ref", "sg13g2_sram")
macros = os.environ["SRAM_MACROS"].split()
cell_lef = os.path.join(os.environ["KIT_DIR"], "lef", "sg13g2_stdcell.lef")
out_file = os.environ["GATE_AREAS"]
metal_limit = 200.0
via_limit = 20.0

# GDS layers that the kit's antenna deck reads
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
vias = [("Via1", 19), ("Via2", 29), ("Via3", 49), ("Via4", 66)]
failures = []


# Read the input pins of an abstract with the first port shape of each
def lef_inputs(path, cells=False):
    pins = []
    with open(path) as handle:
        text = handle.read()
    pin_texts = []
    if cells:
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", macro.group(2), re.S | re.M):
                pin_texts.append(((macro.group(1), match.group(1)), match.group(2)))
    else:
        pin_texts = [(match.group(1), match.group(2)) for match in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", text, re.S | re.M)]
    for name, body in pin_texts:
        if not re.search(r"DIRECTION INPUT", body) or re.search(r"USE (POWER|GROUND)", body):
            continue
        if cells and not re.search(r"ANTENNAGATEAREA", body):
            continue
        gate = re.search(r"ANTENNAGATEAREA ([\d.]+)", body)
        port = re.search(r"LAYER (\S+) ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
        if port is None:
            failures.append(f"{name}: no port shape in {path}")
            continue
        x0, y0, x1, y1 = (float(value) for value in port.groups()[1:])
        pins.append((name, port.group(1), (x0 + x1) / 2, (y0 + y1) / 2, float(gate.group(1)) if gate else None))
    return pins


# Extract each macro's nets as the antenna deck connects them
rows = []
for macro in macros:
    layout = pya.Layout()
    layout.read(os.path.join(sram_dir, "gds", f"{macro}.gds"))
    top = layout.cell(macro)
    if top is None:
        raise RuntimeError(f"{macro}: no such cell in its GDS")
    extractor = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
    layers = {name: extractor.make_layer(layout.layer(number, 0), name) for name, number in metals + vias}
    activ = extractor.make_layer(layout.layer(1, 0), "Activ")
    poly = extractor.make_layer(layout.layer(5, 0), "GatPoly")
    contact = extractor.make_layer(layout.layer(6, 0), "Cont")
    gate = activ & poly
    field_poly = poly - activ
    diffusion = activ - poly
    for name, region in [("gate", gate), ("field_poly", field_poly), ("diffusion", diffusion)]:
        extractor.register(region, name)
        extractor.connect(region)
    extractor.connect(contact)
    extractor.connect(field_poly, gate)
    for lower in (gate, field_poly, diffusion):
        extractor.connect(lower, contact)
    stack = [contact] + [layer for pair in zip([layers[name] for name, _ in metals], [layers[name] for name, _ in vias] + [None]) for layer in pair if layer is not None]
    for lower, upper in zip(stack, stack[1:]):
        extractor.connect(upper)
        extractor.connect(lower, upper)
    extractor.extract_netlist()
    area = lambda net, region: extractor.shapes_of_net(net, region, True).area() * layout.dbu ** 2

    # Measure each input's gates, diodes and inner wires
    for name, port_layer, x, y, lef_gate in lef_inputs(os.path.join(sram_dir, "lef", f"{macro}.lef")):
        net = extractor.probe_net(layers[port_layer], pya.DPoint(x, y))
        if net is None:
            failures.append(f"{macro}/{name}: no net under the port at ({x}, {y})")
            continue
        gate_area = area(net, gate)
        diode_area = area(net, diffusion)
        metal_area = sum(area(net, layers[layer]) for layer, _ in metals)
        via_area = sum(area(net, layers[layer]) for layer, _ in vias) + area(net, contact)
        if gate_area <= 0:
            rows.append((macro, name, port_layer, 0.0, lef_gate, diode_area, metal_area, via_area, 0.0, 0.0, 0.0))
            continue
        metal_ratio = metal_area / gate_area
        via_ratio = via_area / gate_area
        share = min(1 - metal_ratio / metal_limit, 1 - via_ratio / via_limit)
        if share <= 0:
            failures.append(f"{macro}/{name}: inner wires alone reach the limit")
            continue
        rows.append((macro, name, port_layer, gate_area, lef_gate, diode_area, metal_area, via_area, metal_ratio, via_ratio, gate_area * share))
    print(f"gate_areas: {macro}: {sum(1 for row in rows if row[0] == macro)} inputs measured")

# Take every standard cell input as its abstract gives it
for name, port_layer, x, y, lef_gate in lef_inputs(cell_lef, cells=True):
    rows.append((name[0], name[1], port_layer, lef_gate, lef_gate, 0.0, 0.0, 0.0, 0.0, 0.0, lef_gate))
print(f"gate_areas: {sum(1 for row in rows if row[0].startswith('sg13g2_'))} standard cell inputs read from {cell_lef}")

# Write the table
with open(out_file, "w") as handle:
    handle.write("# Generated by flow/gate_areas.py from the kit's SRAM GDS and the kit's LEF files\n")
    handle.write("macro\tpin\tlayer\tgate_um2\tlef_gate_um2\tdiode_um2\tmetal_um2\tvia_um2\tmetal_ratio\tvia_ratio\teffective_gate_um2\n")
    for row in rows:
        handle.write("\t".join(str(value) if isinstance(value, str) or value is None else f"{value:.5f}" for value in row) + "\n")
for failure in failures:
    print(f"gate_areas: {failure}")
print(f"gate_areas: {len(rows)} inputs written to {out_file}, {len(failures)} failures")
sys.exit(1 if failures or not rows else 0)
