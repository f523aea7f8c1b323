# Jialing-DFE chip sign-off, release 1.1 antenna ECO

name = "jialing_chip-eco1"
include = ["signoff/jialing_chip.limits.toml", "signoff/jialing_chip.common.toml"]

# The synthesized netlist stays release 1.0's, since the ECO changes no logic
[files]
synth = "build/flow/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# Release 1.0's final database as make rebuilds it from the frozen flow
# The check holds the layers that it names unchanged. The ECO reroutes nets on
# Metal1 to Metal5 and their vias, and leaves the two top metals, which carry
# the supply straps and the bond pads, as released.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.1 repairs antennas in the routing metal of release 1.0 alone, so every cell, connection, clock tree branch, place, pin, the outline and the two top metals stay as released"

# Metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
