# Layout stage settings

# Floorplan
export DIE_WIDTH = 2710
# Release 2.0's outline, derived at 54% utilization from its first synthesis
# (55,820 logic cells). It stays fixed, because the pad ring and the bond list
# follow it, and the SRAM columns and their channels were routed on it.
export DIE_HEIGHT = 2920
export SEAL_RING = 70
export BOND_PAD = 70
export PAD_DEPTH = 180
export PAD_WIDTH = 80
export PAD_PITCH = 90
export CORE_RING_SPACE = 40
export CORE_UTILIZATION = 54
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export SUPPLY_LAYERS = TopMetal1 TopMetal2

# Macros
export MACRO_HALO = 30
export PIN_CHANNEL = 100
export MACRO_SIDE_HALO = 10
export PIN_CHANNEL_DENSITY = 30

# Power grid
export PDN_RING_WIDTH = 12
export PDN_RING_SPACING = 4
export PDN_RING_OFFSET = 4
export PDN_STRAP_WIDTH = 4
export PDN_STRAP_PITCH = 60
export PDN_STRAP_OFFSET = 20

# Placement
export PLACE_DENSITY = 0.60

# Global routing
export GRT_ADJUSTMENT = 0.10
# Layers that leave more of their tracks out, as pairs of layer and share
export GRT_LAYER_ADJUSTMENTS =
# Boxes (x0 y0 x1 y1 in um) and the share of their tracks left out. None is
# set: leaving out 30% or 50% of the tracks where detailed routing of run 05
# stalled, about (1,300-1,400, 1,600-1,625) um, kept global routing
# overflowing for 35 and more of its 50 extra iterations, because two thirds
# of the nets there have pins in the spot.
export GRT_REGION_ADJUSTMENTS =

# SRAM clock balance at global route
# An SRAM samples its inputs about 1.05 ns after A_CLK at the slow corner at
# the clock slew of its own branch, so its pin leads the flop mean by that
# much. A sg13g2_buf_16 that drives its twin at the same spot adds about 0.11 ns.
export SRAM_CLOCK_LEAD = 1.05
export SRAM_CLOCK_STAGE = 0.11

# Design repair margins against the extracted wires, in percent
export REPAIR_SLEW_MARGIN = 15
export REPAIR_CAP_MARGIN = 30

# Longest unbuffered wire in design repair, in um
# The west path list's capture flops drive about 700 um of wire to the update
# logic between the columns, and the history write bus runs across both
# columns. In run 08 neither broke a Liberty limit, so repair left them whole:
# one capture flop drove 201 fF in 1.18 ns at the start of the worst setup
# path, and the bus drivers loaded 373 fF against the 300 fF limit.
export REPAIR_MAX_WIRE_LENGTH = 500

# Extraction corners
# Sign-off extracts the slow corner with maximum and the fast corner with
# minimum capacitance, the kit's nominal rules scaled by these factors. The
# flow scales its wire estimates and its extracted SPEF the same way.
export RC_SCALE_SLOW = 1.12
export RC_SCALE_FAST = 0.88
export RC_SCALE_TYPICAL = 1.00

# Detailed routing
# The router stalls at about 200 markers in one region after 15 iterations of
# 5 to 16 minutes each, so the stage stops after a fixed count and the markers
# left stand in the sign-off rows.
export DETAIL_ROUTE_ITERATIONS = 10

# ECO
# Setup margin of the repair on the routed chip, in ns. With the SPEF scaled
# per corner, the flow's timer read run 10's routed chip exactly as sign-off
# did (-0.3455 ns setup, +0.0279 ns hold), so the margin covers only the
# rerouting of the changed nets, which took 0.32 ns back in run 10.
export ECO_SETUP_MARGIN = 0.10
# Repair slew and capacitance on the routed chip too (0 or 1)
export ECO_REPAIR_DESIGN = 1
# Clock balance ahead of the repair, in ns at slow: sinks later than the
# nominal mean by ECO_CLOCK_LATE are lifted, and subtrees get stages of
# ECO_CLOCK_STAGE_CELL, each taken at ECO_CLOCK_STAGE at slow and
# ECO_CLOCK_STAGE_FAST at fast, until the skew under the SDC's 5% derates is
# at most ECO_CLOCK_SKEW: the latest sink at 1.05 times its arrival against
# the earliest at 0.95 times, less the common-path credit at the tree's first
# branch. The skew is 0.1 ns inside the specification's 0.6 ns, since the
# lifted sinks and the new stages are judged before routing, and the
# endpoints that still miss setup after the repair may take stages up to
# 0.05 ns past it.
export ECO_CLOCK_LATE = 0.30
export ECO_CLOCK_SKEW = 0.50
export ECO_CLOCK_STAGE = 0.14
export ECO_CLOCK_STAGE_FAST = 0.08
# Longest branch that a lifted sink may add to the net it moves to, in um
export ECO_CLOCK_LIFT_REACH = 250
# At most this many stages for one failing endpoint
export ECO_CLOCK_SKEW_STAGES = 4
export ECO_CLOCK_STAGE_CELL = sg13g2_buf_2
