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
# to 30 um if markers are left. Clock nets keep their wires here.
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

# Turn the root buffers at a clock pad away from their neighbours' pins
# The router reaches an input pin of a double-spaced clock net through a
# tapered wire under the default rule, but a new session reads that taper
# under the net's double spacing, so a taper that passes close to the pin of
# another net is a marker there. The root buffers on the core_clk pad net sit
# side by side, and such a taper can run between two cells. Each input pin of
# a non-default-rule clock net that a pad drives is measured to the nearest
# pin of another net on the cells beside it in its row. Where the cell
# mirrored about its vertical axis leaves more room, it is mirrored in place,
# and the nets on it lose their wires, clock nets included.
proc pad_driven {net} {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad] && [$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc row_gap {block inst low high net reach} {
    set box [$inst getBBox]
    set gap inf
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin] || [$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
            continue
        }
        foreach iterm [$other getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq $net} {
                continue
            }
            set pin_box [$iterm getBBox]
            set gap [expr {min($gap, max([$pin_box xMin] - $high, $low - [$pin_box xMax], 0))}]
        }
    }
    return $gap
}

set dbu [$block getDbUnitsPerMicron]
set mirror_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL" || ![pad_driven $net]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![[$inst getMaster] isCore]} {
            continue
        }
        set box [$inst getBBox]
        set pin_box [$iterm getBBox]
        set gap [row_gap $block $inst [$pin_box xMin] [$pin_box xMax] $net [expr {5 * $dbu}]]
        set mirrored_gap [row_gap $block $inst [expr {[$box xMin] + [$box xMax] - [$pin_box xMax]}] \
            [expr {[$box xMin] + [$box xMax] - [$pin_box xMin]}] $net [expr {5 * $dbu}]]
        if {$mirrored_gap <= $gap} {
            continue
        }
        set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        lassign [list [$box xMin] [$box yMin]] x y
        $inst setOrient $orient
        $inst setLocation $x $y
        foreach pin [$inst getITerms] {
            set pin_net [$pin getNet]
            if {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
                dict set mirror_nets [$pin_net getName] $pin_net
            }
        }
        puts [format "Final: %s mirrored to %s on pad net %s, room at its pin %.3f um, was %.3f um" \
            [$inst getName] $orient [$net getName] [expr {$mirrored_gap / double($dbu)}] [expr {$gap / double($dbu)}]]
    }
}
dict for {name net} $mirror_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Final: wires of [dict size $mirror_nets] nets on mirrored cells removed"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set marker_report $::env(REPORT_DIR)/11_eco_drc.rpt
set markers [marker_boxes $marker_report]
set unrouted [dict size $mirror_nets]
foreach window {15 30} {
    if {[llength $markers] == 0 && $unrouted == 0} {
        break
    }
    set unrouted 0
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
proc router_rounds {check_report} {
    for {set round 1} {$round <= 8} {incr round} {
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
    return $markers
}

# Repair antennas on the written database, then check the routing again
# flow/final_antennas.tcl runs in a session of its own. Where it changed the
# database, the router rounds run again, and the two alternate at most twice.
for {set pass 1} {$pass <= 2} {incr pass} {
    set markers [router_rounds $check_report]
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(PROJECT_DIR)/flow/final_antennas.tcl >@ stdout 2>@ stderr
    set channel [open $::env(REPORT_DIR)/final_antenna_repair.txt]
    lassign [read $channel] antennas_before antennas_after
    close $channel
    puts "Final: antenna pass $pass, $antennas_before nets broke an antenna rule, $antennas_after left"
    if {$antennas_before == 0} {
        break
    }
}
if {$antennas_before > 0} {
    set markers [router_rounds $check_report]
}
if {$markers > 0} {
    puts "Final: the last round routed $markers markers again, and only the router check of make signoff judges the result"
}
