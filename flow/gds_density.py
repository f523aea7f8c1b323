# Density check

import os
import re
import subprocess
import sys
import time

import pya

flow_dir = os.environ["FLOW_DIR"]
design = os.environ["DESIGN_NAME"]
gds_file = os.environ.get("GDS_FINAL", os.path.join(flow_dir, "final.gds"))
report_dir = os.environ.get("REPORT_DIR", os.path.join(flow_dir, "reports"))
threads = os.environ.get("DENSITY_THREADS", "2")
klayout_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
marker_file = os.path.join(report_dir, "density.lyrdb")
log_file = os.path.join(report_dir, "density.log")
table_file = os.path.join(report_dir, "density.rpt")
os.makedirs(report_dir, exist_ok=True)

# Run the kit's density deck
# The switches are those of the kit's own run script in deep mode.
command = ["klayout", "-b", "-r", os.path.join(klayout_dir, "tech", "drc", "rule_decks", "density.drc"),
           "-rd", f"input={gds_file}", "-rd", f"topcell={design}", "-rd", f"report={marker_file}",
           "-rd", f"log={log_file}", "-rd", f"threads={threads}", "-rd", "run_mode=deep",
           "-rd", f"drc_json={os.path.join(klayout_dir, 'python', 'sg13g2_pycell_lib', 'sg13g2_tech_mod.json')}",
           "-rd", f"drc_json_default={os.path.join(klayout_dir, 'tech', 'drc', 'rule_decks', 'sg13g2_tech_default.json')}"]
if os.path.exists(marker_file):
    os.remove(marker_file)
print(f"Running the density deck on {gds_file} with {threads} threads")
started = time.time()
result = subprocess.run(command, capture_output=True, text=True)
print(f"Deck finished in {time.time() - started:.0f} s")
if result.returncode != 0 or "density table completed" not in result.stdout:
    print(result.stdout[-2000:], result.stderr[-2000:])
    raise RuntimeError("the density deck did not run to its end")

# Read the density of each layer
# The deck logs each layer's global density and its limits.
found = re.findall(r"(\w+)\s+Density % =\s*([\d.]+)%\s*\[(?:Min = ([\d.]+)%)?,?\s*(?:Max = ([\d.]+)%)?\]", result.stdout)
if len(found) < 9:
    raise RuntimeError(f"the deck's log gives the density of {len(found)} layers, expected 9 or more")

# Read the markers
markers = pya.ReportDatabase("density")
markers.load(marker_file)
broken = {category.name(): category.num_items() for category in markers.each_category() if category.num_items() > 0}

# Write the table
with open(table_file, "w") as table:
    table.write(f"Density of {gds_file}, kit density deck\n\n")
    table.write(f"{'Layer':<10} {'Density %':>10} {'Min %':>7} {'Max %':>7}\n")
    for layer, density, low, high in found:
        table.write(f"{layer:<10} {float(density):>10.2f} {low or '-':>7} {high or '-':>7}\n")
    table.write("\n")
    if broken:
        for rule, count in sorted(broken.items()):
            table.write(f"{rule}: {count} markers\n")
    else:
        table.write("No density rule is broken.\n")
with open(table_file) as table:
    print(table.read())
print(f"Wrote {table_file}")

if broken:
    print(f"FAIL: {sum(broken.values())} density markers in {len(broken)} rules")
    sys.exit(1)
print("Density check passed")
