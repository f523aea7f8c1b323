# Filler cells and final views

read_db $::env(FLOW_DIR)/11_eco.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]

# Reroute the neighbourhood of the router's last markers
# On run 12 the ECO's detailed route kept one Metal2 short to VSS under the
# via stack of a TopMetal1 strap, where the net's pins on both sides of the
# rail lay below the strap. Rerouting that net alone, or moving its gate,
# left a short. Every signal net with a pin within 15 um of a marker loses its
# wires here, so that the router lays the whole patch again. The window grows
# to 30 um if markers are left. Clock nets keep their wires.
proc marker_boxes {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    if {[llength $boxes] != [regexp -all -line {^violation type:} $text]} {
        error "$report has markers without a box"
    }
    return $boxes
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set dbu [$block getDbUnitsPerMicron]
set marker_report $::env(REPORT_DIR)/11_eco_drc.rpt
set markers [marker_boxes $marker_report]
foreach window {15 30} {
    if {[llength $markers] == 0} {
        break
    }
    set nets {}
    foreach box $markers {
        lassign $box x0 y0 x1 y1
        set left [expr {round(($x0 - $window) * $dbu)}]
        set bottom [expr {round(($y0 - $window) * $dbu)}]
        set right [expr {round(($x1 + $window) * $dbu)}]
        set top [expr {round(($y1 + $window) * $dbu)}]
        foreach inst [$block getInsts] {
            set inst_box [$inst getBBox]
            if {[$inst_box xMax] < $left || [$inst_box xMin] > $right || [$inst_box yMax] < $bottom || [$inst_box yMin] > $top} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts "Final: [llength $markers] router markers, wires of [dict size $nets] nets within $window um rerouted"
    set marker_report $::env(REPORT_DIR)/final_drc_$window.rpt
    detailed_route -output_drc $marker_report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas -ratio_margin 10
        detailed_route -output_drc $marker_report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
    }
    set markers [marker_boxes $marker_report]
    puts "Final: [llength $markers] router markers left"
}
check_antennas -report_file $::env(REPORT_DIR)/final_antennas.rpt

# Fill the rows
# Only filler cells are used, because the decap cells break Metal1 spacing.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins $block
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(FLOW_DIR)/final.odb
write_def $::env(FLOW_DIR)/final.def
write_verilog $::env(FLOW_DIR)/final.v

# Check the routing in a session of its own
# Near a pin the router lays a clock wire under the default rule (a taper)
# and judges it so in its own session, but it reads every wire back under the
# net's double spacing. Any later pass therefore found markers that the pass
# which laid the wires never saw, 44 at clock pins on release 1.0's final
# database. Each round checks the written database in a new session and, where
# it finds markers, routes the database there again.
set check_report $::env(REPORT_DIR)/final_route_check.rpt
for {set round 1} {$round <= 4} {incr round} {
    exec env ROUTE_CHECK_REPORT=$check_report ROUTE_CHECK_REPAIR=1 \
        openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(PROJECT_DIR)/flow/route_check.tcl >@ stdout 2>@ stderr
    set channel [open $check_report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    puts "Final: round $round, $markers router markers in a new session"
    if {$markers == 0} {
        break
    }
}
if {$markers > 0} {
    puts "Final: the last round routed $markers markers again, and only the router check of make signoff judges the result"
}
