# Detailed routing

read_db $::env(FLOW_DIR)/9_groute.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]

# Keep the default spacing below the signal layers
# The tree builder gives its clock nets double spacing on every layer. No
# clock wire runs on Metal1, where the rule reaches only the router's landings
# on buffer pins, and the router cannot hold those 0.36 um from the buffers'
# own supply shapes. Held to the double spacing there, 36 of the 44 markers
# that a new router pass found on release 1.0's final database were such
# landings.
set min_level [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $min_level} {
        continue
    }
    foreach rule [$block getNonDefaultRules] {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL"} {
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
}

# Route, on the layers that global routing used
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORT_DIR)/10_route_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_args

# Repair antennas on the real wires
# Each round of diodes needs another detailed route, so only one is made here
# and the ECO stage makes the next.
for {set round 0} {$round < 1 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 10
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORT_DIR)/10_route_antennas.rpt

# Join the diodes to the grid
global_connect
check_supply_pins $block

write_db $::env(FLOW_DIR)/10_route.odb
