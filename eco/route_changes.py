#!/usr/bin/env python3
# Routing changes between two DEF files

import collections
import re
import sys


# Collect each net's wire and via shapes by layer, and each cell's placement
def read_def(path):
    components = {}
    routes = collections.defaultdict(collections.Counter)
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"route_changes: no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            components[fields[1]] = " ".join(fields[2:])
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"route_changes: no NETS in {path}")
    for entry in section.group(1).split(";"):
        fields = entry.split(None, 2)
        if len(fields) < 2 or fields[0] != "-":
            continue
        net = fields[1]
        body = fields[2] if len(fields) > 2 else ""
        for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\+ NOSHIELD|\bNEW\b", body)[1:]:
            piece = re.sub(r"\+ \w+.*", "", piece, flags=re.S).split()
            if not piece:
                continue
            routes[net][(piece[0], " ".join(piece[1:]))] += 1
    return components, routes


start_components, start_routes = read_def(sys.argv[1])
eco_components, eco_routes = read_def(sys.argv[2])
print(f"route_changes: {len(start_components)} and {len(eco_components)} cells, {len(start_routes)} and {len(eco_routes)} routed nets")

# Compare the cells
changed_cells = sorted(name for name in set(start_components) | set(eco_components)
                       if start_components.get(name) != eco_components.get(name))
print(f"route_changes: {len(changed_cells)} cells added, removed, moved or changed")
for name in changed_cells[:20]:
    print(f"  {name}: {start_components.get(name)} -> {eco_components.get(name)}")

# Compare the wires, layer by layer
keywords = {"MASK", "RECT", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"}
changed_nets = sorted(net for net in set(start_routes) | set(eco_routes) if start_routes.get(net) != eco_routes.get(net))
layers = collections.Counter()
for net in changed_nets:
    before = start_routes.get(net, collections.Counter())
    after = eco_routes.get(net, collections.Counter())
    touched = set()
    for layer, points in (before - after) + (after - before):
        touched.add(layer)
        touched.update("via " + token for token in points.split() if re.match(r"^[A-Za-z]", token) and token not in keywords)
    for layer in touched:
        layers[layer] += 1
print(f"route_changes: {len(changed_nets)} nets with other wires")
for layer, count in sorted(layers.items()):
    print(f"  {layer}: {count} nets")
for net in changed_nets[:50]:
    print(f"  net {net}")
