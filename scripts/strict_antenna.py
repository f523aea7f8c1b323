# Strict antenna check

import argparse
import json
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
LAYER_TAGS = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio", "v4_ratio",
              "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio", "has_diode"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# Rules, their JSON keys and the tag that carries each category's ratio
RATIO_RULES = {}
for family, key in (("Ant.b", "Ant_b"), ("Ant.e", "Ant_e")):
    for order, (layer, tag) in enumerate(zip(METALS, METAL_TAGS)):
        RATIO_RULES[f"{family}_{layer}"] = (family, key, tag, order)
for family, key in (("Ant.d", "Ant_d"), ("Ant.f", "Ant_f")):
    for order, (layer, tag) in enumerate(zip(VIAS, VIA_TAGS)):
        RATIO_RULES[f"{family}_{layer}"] = (family, key, tag, order)
PLAIN_RULES = {"Ant.a": "Ant_a", "Ant.c": "Ant_c", "Ant.g": "Ant_g", "Ant.h": None, "Ant.i": None}

# Edits that make the kit's deck strict
# Each edit must match exactly once, so a changed kit deck stops the check
# instead of running a copy that is no longer strict.
DECK_EDITS = [
    (re.escape("area(d) > 0.16 ? 1 : 0"), lambda match: "0"),
    (re.escape("{ var =>"), lambda match: '{ "d" => diode, var =>'),
    (re.escape("area(#{var})"), lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]

# Find the top-level instance at each place
# The flow's GDS carries each instance name as property 1. Named instances
# come first, so that a via or the seal ring is named only where no cell is.
INSTANCE_SCRIPT = """\
import pya

layout = pya.Layout()
layout.read(gds)
top = layout.cell(topcell)
if top is None:
    raise RuntimeError("no cell " + topcell)
with open(points) as source, open(output, "w") as sink:
    for line in source:
        index, x, y = line.split()
        point = pya.DPoint(float(x), float(y))
        found = []
        for instance in top.each_overlapping_inst(pya.DBox(point, point)):
            box = instance.dbbox()
            if box.contains(point):
                found.append((instance.property(1) is None, box.area(), instance.property(1) or "", instance.cell.name))
        found.sort()
        if found:
            sink.write("%s\\t%s\\t%s\\n" % (index, found[0][2], found[0][3]))
        else:
            sink.write("%s\\t\\t\\n" % index)
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"strict antenna: {text}", flush=True)


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def write_deck(kit_deck, deck_dir, work_dir):
    with open(kit_deck) as source:
        text = source.read()
    for pattern, replacement in DECK_EDITS:
        text, matches = re.subn(pattern, replacement, text)
        if matches != 1:
            raise CheckError(f"{kit_deck}: edit '{pattern}' matched {matches} times, expected once")
    text, matches = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if matches != 1:
        raise CheckError(f"{kit_deck}: script_dir line matched {matches} times, expected once")
    deck = os.path.join(work_dir, "strict_antenna.drc")
    with open(deck, "w") as sink:
        sink.write(text)
    return deck


def run_klayout(command, log_path, echo):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if echo:
                print(line, end="", flush=True)
        return process.wait()


def parse_trans(text):
    match = re.fullmatch(r"([rm])(-?[\d.]+)(?: \*([\d.]+))? (-?[\d.eE+-]+),(-?[\d.eE+-]+)", text.strip())
    if not match:
        raise CheckError(f"cannot read transformation '{text}'")
    mirror = match[1] == "m"
    angle = float(match[2]) * (2 if mirror else 1)
    return (mirror, math.radians(angle), float(match[3] or 1), float(match[4]), float(match[5]))


def apply_trans(trans, point):
    mirror, angle, magnification, dx, dy = trans
    x, y = point
    if mirror:
        y = -y
    cosine, sine = math.cos(angle), math.sin(angle)
    return (magnification * (x * cosine - y * sine) + dx, magnification * (x * sine + y * cosine) + dy)


def paths_to_top(cell, references, top, depth=0):
    if cell == top:
        return [[]]
    if depth > 64 or not references.get(cell):
        raise CheckError(f"cell {cell} has no reference path to {top}")
    paths = []
    for parent, trans in references[cell]:
        for path in paths_to_top(parent, references, top, depth + 1):
            paths.append([trans] + path)
    return paths


def parse_points(value):
    match = re.fullmatch(r"(polygon|box|edge|edge-pair): (\(.*\))", value)
    if not match:
        return None
    number = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
    points = [(float(x), float(y)) for x, y in re.findall(rf"({number}),({number})", match[2])]
    if not points:
        raise CheckError(f"cannot read geometry '{value}'")
    return points


def read_report(path, top, rule_file):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path} does not parse: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path} is no report database")
    if (root.findtext("top-cell") or "") != top:
        raise CheckError(f"{path} is for top cell '{root.findtext('top-cell')}', not {top}")

    # Read the rule limits from the JSON that the deck reads
    with open(rule_file) as source:
        kit_rules = json.load(source)["drc_rules"]

    # Read the categories and check their limits
    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name") or ""
        description = category.findtext("description") or ""
        if list(category.iterfind("categories/category")):
            raise CheckError(f"category {name} has subcategories")
        if name in RATIO_RULES:
            key = RATIO_RULES[name][1]
        elif name in PLAIN_RULES:
            key = PLAIN_RULES[name]
        else:
            raise CheckError(f"unknown category '{name}'")
        number = re.search(r"[=:] (\d+(?:\.\d+)?)\.?$", description)
        if key is None:
            limits[name] = None
            if number:
                raise CheckError(f"category {name} has an unexpected limit in '{description}'")
            continue
        if not number:
            raise CheckError(f"category {name} has no limit in '{description}'")
        limits[name] = float(number[1])
        if key not in kit_rules or float(kit_rules[key]) != limits[name]:
            raise CheckError(f"category {name} limit {limits[name]} differs from {key} in {rule_file}")
    missing = sorted((set(RATIO_RULES) | set(PLAIN_RULES)) - set(limits))
    if missing:
        raise CheckError(f"{path} lacks categories {' '.join(missing)}")

    # Read the cell references
    references = {}
    for cell in root.iterfind("cells/cell"):
        name = cell.findtext("name") or ""
        references[name] = [(ref.findtext("parent") or "", parse_trans(ref.findtext("trans") or ""))
                            for ref in cell.iterfind("references/ref")]

    # Read the markers
    markers = []
    for number, item in enumerate(root.iterfind("items/item"), 1):
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            raise CheckError(f"item {number} has unknown category '{item.findtext('category')}'")
        cell = item.findtext("cell") or ""
        if cell not in references:
            raise CheckError(f"item {number} is in unknown cell '{cell}'")
        points = None
        tags = {}
        for value in item.iterfind("values/value"):
            text = (value.text or "").strip()
            tagged = re.fullmatch(r"\[#(\w+)\] (?:float|int|double): (\S+)", text)
            if tagged:
                try:
                    tags[tagged[1]] = float(tagged[2])
                except ValueError:
                    raise CheckError(f"item {number} ({category}) has an unreadable value '{text}'")
                continue
            geometry = parse_points(text)
            if geometry is None or points is not None:
                raise CheckError(f"item {number} ({category}) has an unexpected value '{text}'")
            points = geometry
        if points is None:
            raise CheckError(f"item {number} ({category}) has no geometry")

        # Check the ratio against the category it was flagged in
        ratio = None
        if category in RATIO_RULES:
            tag = RATIO_RULES[category][2]
            if tag not in tags:
                raise CheckError(f"item {number} ({category}) carries no ratio {tag}")
            ratio = tags[tag]
            if tags.get("has_diode") != 0:
                raise CheckError(f"item {number} ({category}) has diode credit, so the deck is not the strict one")
            if ratio < limits[category]:
                raise CheckError(f"item {number} ({category}) ratio {ratio} is below its limit {limits[category]}")

        # Place the marker in the top cell once for each reference path
        for index, path in enumerate(paths_to_top(cell, references, top)):
            placed = points
            for trans in path:
                placed = [apply_trans(trans, point) for point in placed]
            xs = [point[0] for point in placed]
            ys = [point[1] for point in placed]
            signature = None
            if ratio is not None:
                signature = (cell, index, tuple(tags.get(tag) for tag in LAYER_TAGS))
            markers.append({"category": category, "ratio": ratio, "limit": limits[category],
                            "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2,
                            "box": (min(xs), min(ys), max(xs), max(ys)), "signature": signature})
    return limits, markers


def group_places(markers):
    # Collect the categories flagged at each gate
    # A gate over the limit at one metal is flagged again at every metal
    # above it, so the markers of one rule family at one spot make one gate.
    gates = {}
    for marker in markers:
        category = marker["category"]
        family = RATIO_RULES[category][0] if category in RATIO_RULES else category
        key = (family, round(marker["x"], 3), round(marker["y"], 3))
        gates.setdefault(key, []).append(marker)

    # Join the gates of one net
    # The database names no nets. Gates are taken to share a net when they
    # carry the same per-layer ratios, come from the same cell placement and
    # lie within 50 um of a gate of the net.
    places = []
    for (family, x, y), group in sorted(gates.items()):
        signature = group[0]["signature"]
        gate = {"x": x, "y": y, "box": group[0]["box"]}
        for place in places:
            near = any(abs(x - other["x"]) <= 50 and abs(y - other["y"]) <= 50 for other in place["gates"])
            if signature is not None and place["family"] == family and place["signature"] == signature and near:
                place["gates"].append(gate)
                place["markers"] += group
                break
        else:
            places.append({"family": family, "signature": signature, "gates": [gate], "markers": list(group)})

    # Name the worst rule of each net
    for place in places:
        group = place["markers"]
        if group[0]["ratio"] is None:
            worst = group[0]
            place["fails"] = True
            place["above_margin"] = "-"
        else:
            top_ratio = max(marker["ratio"] for marker in group)
            reached = [marker for marker in group if marker["ratio"] >= top_ratio - 1e-9]
            worst = min(reached, key=lambda marker: RATIO_RULES[marker["category"]][3])
            place["fails"] = worst["ratio"] * 10 > worst["limit"] * 11
            place["above_margin"] = "yes" if place["fails"] else "no"
        place["rule"] = worst["category"]
        place["ratio"] = worst["ratio"]
        place["limit"] = worst["limit"]
        place["categories"] = len({marker["category"] for marker in group})
        left = min(gate["box"][0] for gate in place["gates"])
        bottom = min(gate["box"][1] for gate in place["gates"])
        right = max(gate["box"][2] for gate in place["gates"])
        top = max(gate["box"][3] for gate in place["gates"])
        place["x"] = (left + right) / 2
        place["y"] = (bottom + top) / 2
    places.sort(key=lambda place: (place["ratio"] is not None, -(place["ratio"] or 0), place["x"], place["y"]))
    return places


def find_instances(places, gds, top, work_dir):
    script = os.path.join(work_dir, "find_instances.py")
    points = os.path.join(work_dir, "places.txt")
    output = os.path.join(work_dir, "instances.txt")
    gates = [gate for place in places for gate in place["gates"]]
    with open(script, "w") as sink:
        sink.write(INSTANCE_SCRIPT)
    with open(points, "w") as sink:
        for index, gate in enumerate(gates):
            sink.write(f"{index} {gate['x']:.4f} {gate['y']:.4f}\n")
    if os.path.exists(output):
        os.remove(output)
    command = ["klayout", "-b", "-r", script, "-rd", f"gds={gds}", "-rd", f"topcell={top}",
               "-rd", f"points={points}", "-rd", f"output={output}"]
    status = run_klayout(command, os.path.join(work_dir, "find_instances.log"), echo=False)
    if status != 0 or not os.path.exists(output):
        raise CheckError(f"instance search failed (exit {status}), see {work_dir}/find_instances.log")
    found = {}
    with open(output) as source:
        for line in source:
            index, name, cell = line.rstrip("\n").split("\t")
            if not cell:
                found[int(index)] = "top level"
            elif not name:
                found[int(index)] = f"unnamed instance of {cell}"
            else:
                found[int(index)] = f"{name} ({cell})"
    if sorted(found) != list(range(len(gates))):
        raise CheckError(f"instance search answered {len(found)} of {len(gates)} gates")
    for index, gate in enumerate(gates):
        gate["instance"] = found[index]
    for place in places:
        names = []
        for gate in place["gates"]:
            if gate["instance"] not in names:
                names.append(gate["instance"])
        place["instance"] = ", ".join(names)


def main(arguments):
    gds = os.path.abspath(arguments.gds)
    work_dir = os.path.abspath(arguments.work_dir)
    report = os.path.abspath(arguments.report)

    # Check the inputs
    if arguments.threads < 1:
        raise CheckError(f"thread count {arguments.threads} is not positive")
    if not os.path.isfile(gds):
        raise CheckError(f"no GDS {gds}")
    if "PDK_ROOT" not in os.environ:
        raise CheckError("PDK_ROOT is not set")
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    rule_file = os.path.join(deck_dir, "sg13g2_tech_default.json")
    for path in (kit_deck, rule_file):
        if not os.path.isfile(path):
            raise CheckError(f"no kit file {path}")
    os.makedirs(work_dir, exist_ok=True)
    os.makedirs(os.path.dirname(report), exist_ok=True)
    if os.path.exists(report):
        os.remove(report)

    # Write the strict deck
    deck = write_deck(kit_deck, deck_dir, work_dir)
    say(f"wrote {deck} from {kit_deck}")

    # Run the deck
    lyrdb = os.path.join(work_dir, "antenna.lyrdb")
    if os.path.exists(lyrdb):
        os.remove(lyrdb)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={arguments.top}",
               "-rd", f"report={lyrdb}", "-rd", f"threads={arguments.threads}"]
    say(f"running the deck on {gds} (top cell {arguments.top}, {arguments.threads} threads)")
    start = time.time()
    status = run_klayout(command, os.path.join(work_dir, "klayout.log"), echo=True)
    seconds = time.time() - start
    say(f"klayout finished with exit {status} after {seconds:.0f} s")
    if status != 0:
        raise CheckError(f"klayout exited with {status}, see {work_dir}/klayout.log")
    if not os.path.isfile(lyrdb):
        raise CheckError(f"klayout wrote no report {lyrdb}")

    # Read the markers
    limits, markers = read_report(lyrdb, arguments.top, rule_file)
    flagged = sorted({marker["category"] for marker in markers})
    say(f"read {len(markers)} markers in {len(flagged)} of {len(limits)} categories from {lyrdb}")
    places = group_places(markers)
    if places:
        say(f"looking up the instances of {count(sum(len(place['gates']) for place in places), 'gate')}")
        find_instances(places, gds, arguments.top, work_dir)

    # Write the report
    plain = [place for place in places if place["ratio"] is None]
    above_margin = [place for place in places if place["ratio"] is not None and place["fails"]]
    verdict = "FAIL" if plain or above_margin else "PASS"
    summary = f"strict antenna: {verdict}, {count(len(places), 'place')} over the limit, "
    summary += f"{len(above_margin) or 'none'} over 110% of it"
    if plain:
        summary += f", {count(len(plain), 'place')} of rules without a ratio"
    lines = [
        "Strict antenna check",
        "",
        f"GDS        {gds}",
        f"Top cell   {arguments.top}",
        f"Deck       {kit_deck}, with diode credit only where the diode joins at the layer's own level",
        f"Threads    {arguments.threads}",
        f"Run time   {seconds:.0f} s",
        f"Database   {lyrdb}",
        f"Markers    {len(markers)} in {len(flagged)} of {len(limits)} categories ({' '.join(flagged) or 'none'})",
        "",
        "A ratio up to 110% of its limit may stand. A marker of Ant.a, Ant.c, Ant.g, Ant.h or Ant.i fails.",
        "A place is one net. Its gates are flagged again at each metal above the one that reached the ratio.",
        "",
    ]
    table = [
        f"{'Place':>5}  {'Rule':<16} {'Ratio':>9} {'Limit':>9} {'X (um)':>10} {'Y (um)':>10}  {'Over':<4}  {'Over 110%':<9}  "
        f"{'Gates':>5}  {'Rules':>5}  Instance",
    ]
    for index, place in enumerate(places, 1):
        ratio = "-" if place["ratio"] is None else f"{place['ratio']:.2f}"
        limit = "-" if place["limit"] is None else f"{place['limit']:.2f}"
        table.append(f"{index:>5}  {place['rule']:<16} {ratio:>9} {limit:>9} {place['x']:>10.3f} {place['y']:>10.3f}  "
                     f"{'yes':<4}  {place['above_margin']:<9}  {len(place['gates']):>5}  {place['categories']:>5}  {place['instance']}")
    if not places:
        table.append("(no place)")

    # List the gates of each place
    gate_table = []
    if places:
        gate_table = ["", f"{'Gate':>7}  {'X (um)':>10} {'Y (um)':>10}  Instance"]
        for index, place in enumerate(places, 1):
            for number, gate in enumerate(place["gates"], 1):
                gate_table.append(f"{index:>4}.{number:<2}  {gate['x']:>10.3f} {gate['y']:>10.3f}  {gate['instance']}")
    lines += table + gate_table + ["", summary]
    with open(report, "w") as sink:
        sink.write("\n".join(lines) + "\n")

    # Print the places above the limit
    for line in table:
        print(line)
    say(f"wrote {report}")
    print(summary, flush=True)
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Run the kit's antenna deck with diode credit only at the diode's own level")
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("work_dir")
    parser.add_argument("report")
    parser.add_argument("threads", nargs="?", type=int, default=4)
    arguments = parser.parse_args()

    # Leave a report that says why the check could not run
    try:
        sys.exit(main(arguments))
    except (CheckError, OSError, KeyError, ValueError) as error:
        message = f"strict antenna: ERROR, {error}"
        print(message, flush=True)
        try:
            with open(arguments.report, "w") as sink:
                sink.write(f"Strict antenna check\n\n{message}\n")
        except OSError:
            pass
        sys.exit(2)
