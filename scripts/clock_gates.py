#!/usr/bin/env python3
"""Clock gate list of the RTL"""

import argparse
import collections
import csv
import json
import os
import subprocess
import sys


def fail(message):
    print(f"CLOCK GATES FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"clock gates: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--design", default="design.json")
parser.add_argument("--work", default="build/clock_gates")
parser.add_argument("--csv", required=True, help="the gate list to write")
parser.add_argument("--svh", help="reset-x checks of every gate's enable to write")
parser.add_argument("--netlist", help="a Yosys JSON netlist to read instead of the RTL")
arguments = parser.parse_args()

root = os.path.dirname(os.path.abspath(arguments.design))
os.makedirs(arguments.work, exist_ok=True)
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lib")
sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
liberty = [os.path.join(kit, "sg13g2_stdcell_typ_1p20V_25C.lib"),
           os.path.join(kit, "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
           os.path.join(sram, "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"),
           os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib")]

# Flatten the RTL with Yosys
netlist = arguments.netlist
if netlist is None:
    with open(arguments.design) as handle:
        design = json.load(handle)
    sources = [os.path.join(root, name) for name in design["files"]]
    for path in sources + liberty:
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    netlist = os.path.join(arguments.work, "flat.json")
    script = os.path.join(arguments.work, "flat.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {' '.join(liberty)}\n")
        handle.write("read_slang -D SYNTHESIS --compat=vcs --ignore-assertions "
                     f"--top {design['top']} {' '.join(sources)}\n")
        handle.write(f"hierarchy -top {design['top']}\nproc\nflatten\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    progress(f"Yosys: reading and flattening {len(sources)} RTL files")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(arguments.work, "flat.log"), "-s", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"Yosys stopped, see {arguments.work}/flat.log")
if not os.path.isfile(netlist):
    fail(f"missing netlist {netlist}")
with open(netlist) as handle:
    modules = json.load(handle)["modules"]
tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    fail(f"expected one top module, found {len(tops)}")
top = modules[tops[0]]

# Name every bit after its shortest net name
names = {}
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
            names[bit] = name

# Find the gates, the flip-flops and what drives each clock
gates = {}
drivers = {}
flops = collections.Counter()
for name, cell in top["cells"].items():
    kind = cell["type"]
    if kind == "sg13g2_slgcp_1":
        connections = cell["connections"]
        gates[name] = {"clock": connections["CLK"][0], "gated": connections["GCLK"][0],
                       "enable": connections["GATE"][0], "test": connections["SCE"][0]}
        drivers[connections["GCLK"][0]] = name
    elif kind.startswith("$") and "dff" in kind or kind.startswith("$dlatch"):
        clock = cell["connections"].get("CLK") or cell["connections"].get("EN")
        if kind.startswith("$dlatch") or clock is None:
            continue
        width = len(cell["connections"]["Q"])
        flops[clock[0]] += width
if not gates:
    fail("no sg13g2_slgcp_1 in the design")
progress(f"{len(gates)} gates, {sum(flops.values())} flip-flops")


def instance(cell_name):
    path = cell_name.lstrip("\\")
    return path[:-len(".u_cell")] if path.endswith(".u_cell") else path


def parent(gate):
    clock = gates[gate]["clock"]
    return instance(drivers[clock]) if clock in drivers else names.get(clock, str(clock))


rows = []
for gate in sorted(gates, key=instance):
    path = instance(gate)
    unit = path.split(".")[1] if path.startswith("u_core.") and path.count(".") > 1 else "u_core"
    rows.append({"gate": path, "unit": unit, "parent": parent(gate),
                 "flip_flops": flops[gates[gate]["gated"]],
                 "enable": names.get(gates[gate]["enable"], str(gates[gate]["enable"]))})

# Every gate must clock something and take scan_en as its test enable
gated_clocks = {gates[gate]["clock"] for gate in gates}
empty = [instance(gate) for gate in gates
         if flops[gates[gate]["gated"]] == 0 and gates[gate]["gated"] not in gated_clocks]
if empty:
    fail(f"gates that clock nothing: {', '.join(empty)}")
if "u_core.scan_en" not in top["netnames"]:
    fail("no net u_core.scan_en")
scan_enable = top["netnames"]["u_core.scan_en"]["bits"][0]
wrong = [instance(gate) for gate in gates if gates[gate]["test"] != scan_enable]
if wrong:
    fail(f"gates whose test enable is not scan_en: {', '.join(wrong)}")

with open(arguments.csv, "w", newline="") as handle:
    handle.write("# generated by scripts/clock_gates.py from the RTL\n")
    writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
progress(f"wrote {arguments.csv}")

# Write one reset-x check for each gate's enable and gated clock
if arguments.svh:
    with open(arguments.svh, "w") as handle:
        handle.write("// generated by scripts/clock_gates.py from the RTL\n")
        for row in rows:
            path = row["gate"][len("u_core."):] if row["gate"].startswith("u_core.") else None
            if path is None:
                fail(f"gate {row['gate']} is outside u_core")
            handle.write(f"`KNOWN({path}.enable)\n")
    progress(f"wrote {arguments.svh}")

units = collections.Counter(row["unit"] for row in rows)
for unit, count in sorted(units.items()):
    total = sum(row["flip_flops"] for row in rows if row["unit"] == unit)
    progress(f"{unit}: {count} gates, {total} flip-flops on their gated clocks")
progress(f"PASS: {len(rows)} gates, each with scan_en as its test enable")
