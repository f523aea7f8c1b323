# Global placement

read_db $::env(FLOW_DIR)/5_pdn.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl

# Stop on endpoints that no constraint reaches
# OpenSTA also lists the port of a forwarded clock, which its generated clock
# times, so clock sources are passed over.
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::redirectStringEnd]
puts -nonewline $setup_log
set unconstrained {}
foreach line [split $setup_log \n] {
    if {[regexp {^  (\S+)$} $line -> endpoint] && $endpoint ni $clock_sources} {
        lappend unconstrained $endpoint
    }
}
if {[llength $unconstrained] > 0} {
    error "[llength $unconstrained] endpoints are unconstrained: [lrange $unconstrained 0 9]"
}
puts "Every endpoint is constrained, apart from the clock ports ([join $clock_sources {, }])"

# Split the logic between the stacks and the band
# No signal layer crosses a macro from north to south, so every net between
# the band and the stacks must pass the spine, which has about 1,500 upright
# tracks. Left free, the placer spreads the estimator and the front end over
# the spine and the strip above the stacks, and about 2,800 nets cross the
# spine. The estimator and the history control therefore stay in the spine,
# the pin channels and the strip above the stacks, and the rest of the core
# logic in the band, which leaves about 640 nets to cross.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
set side_halo [expr {int($::env(MACRO_SIDE_HALO) * $dbu)}]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west {}
set east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set entry [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        if {[$box xMin] < $middle} {
            lappend west $entry
        } else {
            lappend east $entry
        }
    }
}
set west [lsort -integer -index 0 $west]
set east [lsort -integer -index 0 $east]
set base [lindex $west 0 0]
set top [lindex $west end 1]
set upper [odb::dbRegion_create $block stacks]
$upper setRegionType INCLUSIVE
odb::dbBox_create $upper [expr {[lindex $west 0 3] + $side_halo}] $base \
    [expr {[lindex $east 0 2] - $side_halo}] [$core yMax]
odb::dbBox_create $upper [$core xMin] [expr {$top + $halo}] [$core xMax] [$core yMax]
foreach column [list $west $east] {
    for {set index 1} {$index < [llength $column]} {incr index} {
        set below [lindex $column [expr {$index - 1}]]
        set above [lindex $column $index]
        if {[lindex $above 0] - [lindex $below 1] > 2 * $halo} {
            odb::dbBox_create $upper [lindex $above 2] [lindex $below 1] [lindex $above 3] [lindex $above 0]
        }
    }
}
set lower [odb::dbRegion_create $block band]
$lower setRegionType INCLUSIVE
odb::dbBox_create $lower [$core xMin] [$core yMin] [$core xMax] [expr {$base - $halo}]
set stack_units [odb::dbGroup_create $upper stack_units]
set band_units [odb::dbGroup_create $lower band_units]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] in {FIRM LOCKED}} {
        continue
    }
    if {[regexp {^u_core/(u_mp_est|u_hist_ctrl)/} [$inst getName]]} {
        $stack_units addInst $inst
    } elseif {[regexp {^u_core/(u_tracker|u_plist_ctrl|u_cfg_regs|u_spi_slave|u_out_tx|u_fe_rx|u_fe_fifo)/} [$inst getName]]} {
        $band_units addInst $inst
    }
}
puts "[llength [$stack_units getInsts]] cells kept by the stacks, [llength [$band_units getInsts]] in the band"

# Spread the cells
# Metal1 carries the rails and cell pins, so signal routing and the placer's
# congestion estimate start on Metal2. The placer is not timing driven,
# because its rebuffering crashes in regions. Timing is repaired at placement.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY) -routability_driven

# Drop the regions
# They only steer global placement. Buffers that later stages add belong to
# no group, and the legalizer would keep them out of both regions.
foreach group [list $stack_units $band_units] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $upper
odb::dbRegion_destroy $lower

write_db $::env(FLOW_DIR)/6_1_global_place.odb
