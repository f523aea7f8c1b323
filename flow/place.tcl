# Placement repair and legalization

read_db $::env(FLOW_DIR)/6_1_global_place.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move each clock gate to the middle of its fanout
# Global placement weighs a gate's enable against a clock net of hundreds of
# pins, and left the three unit gates of release 1.0 328 to 1,244 um from the
# middle of their flops. A gate belongs one level above its bank, so it moves
# to the mean place of the pins that it clocks before legalization. Inner
# gates move first, so that a gate that clocks other gates sees them at their
# new places.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    }
}
set pending $gates
set moved {}
while {[llength $pending] > 0} {
    set waiting {}
    foreach gate $pending {
        set loads {}
        set inner 0
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {$load in $pending && $load ni $moved} {
                set inner 1
            }
            lappend loads $iterm
        }
        if {$inner} {
            lappend waiting $gate
            continue
        }
        set x 0
        set y 0
        foreach iterm $loads {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set box [$gate getBBox]
        set x [expr {$x / [llength $loads] - [$box getDX] / 2}]
        set y [expr {$y / [llength $loads] - [$box getDY] / 2}]
        puts [format "%s: moved %.1f um to the middle of its %d loads" [$gate getName] \
            [expr {(abs($x - [$box xMin]) + abs($y - [$box yMin])) / double($dbu)}] [llength $loads]]
        $gate setLocation $x $y
        lappend moved $gate
    }
    if {[llength $waiting] == [llength $pending]} {
        error "clock gates [lmap gate $waiting {$gate getName}] clock each other"
    }
    set pending $waiting
}
puts "[llength $moved] clock gates moved to the middle of their loads"

# Fix slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH)

# Lift the density caps of the pin channels
# They only guide global placement. The detailed placer takes any blockage as
# hard and could then not legalize the channels' own cells.
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0.0 && $density < 100.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# Legalize
detailed_placement

# Size up weak drivers on failing paths
# Global placement and repair_design never size for setup, and after them the
# worst paths fail mostly through small cells driving long wires. The repair
# follows legalization, which would otherwise move the repaired cells again.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement -verbose

# Join the new cells to the grid
global_connect
check_supply_pins $block
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(FLOW_DIR)/6_2_place.odb

# Report timing at the slow corner
estimate_parasitics -placement
set report $::env(REPORT_DIR)/6_2_place_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
set wns [worst_slack -corner slow -max]
set tns [total_negative_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
set area [expr {[rsz::design_area] * 1e12}]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
    }
}
set summary [format "WNS %.3f ns, TNS %.3f ns at the slow corner, hold %.3f ns at the fast corner, %d cells, %.0f um2" \
    $wns $tns $hold $cells $area]
puts $summary
set channel [open $::env(REPORT_DIR)/6_2_place_summary.txt w]
puts $channel $summary
close $channel

# Write the outlines for the layout picture
set channel [open $::env(REPORT_DIR)/6_2_place_outlines.txt w]
set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch -glob [[$inst getMaster] getType] {
        BLOCK {set kind macro}
        PAD* - COVER* {set kind pad}
        default {set kind [expr {[[$inst getMaster] isSequential] ? "flop" : "cell"}]}
    }
    puts $channel "$kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $channel "halo [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]"
}
close $channel
