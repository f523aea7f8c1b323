# Global routing

read_db $::env(FLOW_DIR)/8_cts.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Put a diode beside each SRAM input
# The wires inside an SRAM bring up to 74 of the antenna ratio of 200 to each
# input before any outer wire, and the antenna deck gives a diode credit only
# at the layers that join it. A diode in the first free sites beside the pin
# is joined on the pin's own layer. Inputs tied off are left out, since the
# tie cell's output diffusion already joins the net on Metal1. The other
# cells stay locked, so that placement and the tree keep their places.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set macro_masters {}
set diodes {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        dict set macro_masters [[$inst getMaster] getName] 1
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
            set y [expr {[$macro_box yMin] - [$diode_master getHeight]}]
        } else {
            set y [$macro_box yMax]
        }
        set diode [odb::dbInst_create $block $diode_master sram_diode_[llength $diodes]]
        $diode setLocation [expr {$x - [$diode_master getWidth] / 2}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        lappend diodes [list $diode $x [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    }
}

# Legalize the diodes around the locked cells
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] ne $diode_master} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_supply_pins $block

# Report the diodes' distance from their pins
# The diodes stay movable. Fixed beside the fixed capture flops, they stopped
# the placement check of this stage once repair_timing had sized two of those
# flops up into them.
set far 0.0
set sum 0.0
foreach entry $diodes {
    lassign $entry diode x y
    set box [$diode getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) / double($dbu)}]
    set sum [expr {$sum + $distance}]
    set far [expr {max($far, $distance)}]
}
puts [format "SRAM diodes: %d placed, %.1f um from their pins on average, %.1f um at most" \
    [llength $diodes] [expr {[llength $diodes] ? $sum / [llength $diodes] : 0.0}] $far]

# Give the SRAM inputs their effective gate areas
# The kit's SRAM abstracts give each input its gates but not the wires inside
# the macro, which the antenna deck adds to the ratio. flow/gate_areas.py
# measures those wires in the kit's GDS, and each SRAM input gets the gate area
# that leaves its outer wires the share of the limits that the inner wires
# leave. Every gate is also taken 2% smaller, because the deck read two
# standard cell gates of release 1.0 at 200.2 where check_antennas read just
# under 200. The masters keep these areas in the database, so the antenna
# repair and checks of every later stage use them too.
set gate_table $::env(REPORT_DIR)/gate_areas.tsv
set ::env(GATE_AREAS) $gate_table
exec klayout -zz -r $::env(PROJECT_DIR)/flow/gate_areas.py >@ stdout 2>@ stderr
set gate_margin 0.02
set channel [open $gate_table]
set gate_lines [split [string trim [read $channel]] \n]
close $channel
set gate_count 0
foreach line $gate_lines {
    if {[string match "#*" $line] || [string match "macro\t*" $line]} {
        continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 11} {
        error "$gate_table: cannot read the line '$line'"
    }
    lassign $fields master_name pin_name layer_name
    set area [expr {[lindex $fields 10] * (1 - $gate_margin)}]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "$gate_table names $master_name, which the database does not hold"
    }
    set mterm [$master findMTerm $pin_name]
    if {$mterm eq "NULL"} {
        error "$gate_table names $master_name/$pin_name, which $master_name does not have"
    }
    if {$area <= 0} {
        error "$gate_table gives $master_name/$pin_name no gate area"
    }
    set model [$mterm createDefaultAntennaModel]
    $model addGateAreaEntry $area [[ord::get_db_tech] findLayer $layer_name]
    dict unset macro_masters $master_name
    incr gate_count
}
if {[dict size $macro_masters] > 0} {
    error "$gate_table has no gate area for [dict keys $macro_masters]"
}
puts "Effective gate areas: $gate_count inputs"

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Derate the regions where detailed routing did not converge
# Each entry is a box in um and the share of every routing layer's tracks
# that global routing leaves out there, so that nets passing through take
# other routes.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] >= [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
        && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
        && [$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
    }
}
foreach {x0 y0 x1 y1 adjustment} $::env(GRT_REGION_ADJUSTMENTS) {
    foreach layer $routing_layers {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
    }
    puts "Region ($x0, $y0)-($x1, $y1) um: $adjustment of the tracks left out on $routing_layers"
}
# Count the overflow from the congestion report
# The router writes one marker for each congested edge, and no file at all
# when nothing is congested.
proc congestion_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $markers
}

# Route
pin_access
set congestion $::env(REPORT_DIR)/9_groute_congestion.rpt
file delete $congestion
global_route -congestion_iterations 50 -allow_congestion -verbose -congestion_report_file $congestion
set overflow [congestion_markers $congestion]
puts "Global route: $overflow congested edges"

# Repair antennas
repair_antennas -ratio_margin 20 -iterations 5

# Repair with global-route parasitics
# The margins stand for the extracted wires, which load the drivers more than
# the estimate: without them run 05 left 37 slew and 21 capacitance misses
# at the slow corner after extraction. Long wires were buffered at placement:
# here every repeater reroutes its nets at once, and in run 10 the repair had
# not ended after 40 minutes.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
set hold_list $::env(REPORT_DIR)/hold_buffers.txt
set hold_buffers {}
if {[file exists $hold_list]} {
    set channel [open $hold_list]
    foreach name [split [string trim [read $channel]] \n] {
        dict set hold_buffers $name 1
    }
    close $channel
}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        dict set hold_buffers [$inst getName] 1
    }
}
set channel [open $hold_list w]
puts $channel [join [dict keys $hold_buffers] \n]
close $channel
global_route -start_incremental
detailed_placement
set congestion $::env(REPORT_DIR)/9_groute_incremental.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
set overflow [congestion_markers $congestion]

# Balance the SRAM branches on the global routes
# The tree stage sets each SRAM branch from placement estimates, but the
# routes to the far macros run around the columns. In run 09 the SRAM clock
# pins then spread from 1.25 to 0.65 ns ahead of the flop mean at global
# route, against the 1.0 ns aimed at, and the latest set the skew. Each branch
# now gains or loses delay buffers at its driver, where the new nets have no
# length, until its pin leads the flop mean by the macro's sampling delay.
# The step comes last, because repair_design and repair_timing refuse to start
# (EST-0104) after these edits on global-route parasitics. The ECO repairs
# hold on the extracted wires.
estimate_parasitics -global_routing
set flop_pins {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne "NULL" && ![string match *_clk_int* [$clock_net getName]]} {
        lappend flop_pins [get_pins "[$inst getName]/CLK"]
    }
}
set sum 0.0
foreach pin $flop_pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set flop_mean [expr {$sum / [llength $flop_pins]}]
set sram_target [expr {$flop_mean - $::env(SRAM_CLOCK_LEAD)}]
puts [format "Core flops: mean %.3f ns at the slow corner, SRAM clock pins aim at %.3f ns" $flop_mean $sram_target]

set master [[ord::get_db] findMaster sg13g2_buf_16]
set delay_count 0
foreach round {1 2} {
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        set arrival [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
        set driver [$block findInst sram_clk_[file tail [file dirname [$inst getName]]]_root]
        set error [expr {($arrival - $sram_target) / $::env(SRAM_CLOCK_STAGE)}]
        set count [expr {($error < 0 ? -1 : 1) * int(floor(abs($error) + 0.4))}]

        # Take delay buffers out of a late branch
        while {$count > 0} {
            set input [[$driver findITerm A] getNet]
            set delay [[$input getFirstOutput] getInst]
            if {![string match [$driver getName]_delay_* [$delay getName]]} {
                puts [format "%s stays %.2f stages late: no delay buffer is left on its branch" [$inst getName] $count]
                break
            }
            set upstream [[$delay findITerm A] getNet]
            foreach load [$input getITerms] {
                if {[$load isInputSignal]} {
                    $load disconnect
                    $load connect $upstream
                }
            }
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $input
            incr count -1
        }

        # Add delay buffers to an early branch
        while {$count < 0} {
            set input [$driver findITerm A]
            set name [$driver getName]_route_delay_[incr delay_count]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation {*}[$driver getLocation]
            $buffer setPlacementStatus PLACED
            set link [odb::dbNet_create $block ${name}_net]
            $link setSigType CLOCK
            set upstream [$input getNet]
            $input disconnect
            [$buffer findITerm A] connect $upstream
            [$buffer findITerm X] connect $link
            $input connect $link
            incr count
        }
    }
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            set arrival [get_property [get_pins "[$inst getName]/A_CLK"] arrival_max_rise]
            puts [format "Round %d: %s A_CLK %.3f ns, %+.3f ns from its aim" $round [$inst getName] $arrival \
                [expr {$arrival - $sram_target}]]
        }
    }
}

# Balance the mux branches and the early banks on the global routes
# Placement estimates miss the long wires of the gates that the tree stage
# hangs high up their trees. In run 19's first tree the lanes' banks spread
# over 0.6 ns at global route, and in shift mode the front end's bytes bank
# ended 0.45 ns after the core flops' mean. In shift mode, where every flop
# is on core_clk, each mux branch now gains or loses delay stages at its
# driver until the flops below the mux end at the core flops' mean. Then a
# bank gate whose flops end more than 0.15 ns from that mean gains stages at
# its clock pin, or loses those that the tree stage put there.
proc clock_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set inst [[$net getFirstOutput] getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        lappend chain $inst
        if {[$inst findITerm GCLK] ne "NULL"} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set net [[$inst findITerm A1] getNet]
        } else {
            break
        }
    }
    return $chain
}
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Shift a clock pin by delay stages
# A positive count adds stages in front of the pin, a negative one removes
# stages that stand there, as far as there are any.
proc shift_pin {block inst pin count} {
    set removed 0
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    while {$count < 0} {
        set input [[$inst findITerm $pin] getNet]
        set delay [[$input getFirstOutput] getInst]
        set prefix [$inst getName]_
        if {![string equal -length [string length $prefix] $prefix [$delay getName]]
            || ![string match *delay_* [string range [$delay getName] [string length $prefix] end]]} {
            break
        }
        set upstream [[$delay findITerm A] getNet]
        foreach load [$input getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $upstream
            }
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $input
        incr count
        incr removed -1
    }
    while {$count > 0} {
        set input [$inst findITerm $pin]
        set name [$inst getName]_route_delay_[incr ::delay_count]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set link [odb::dbNet_create $block ${name}_net]
        $link setSigType CLOCK
        set upstream [$input getNet]
        $input disconnect
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $link
        $input connect $link
        incr count -1
        incr removed
    }
    return $removed
}

set bank_stage 0.14
set_case_analysis 1 [get_ports test_mode]
set core_pins {}
set mux_pins {}
set bank_pins {}
set parents {}
set flop_chains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
        continue
    }
    set chain [clock_chain [$inst findITerm CLK]]
    lappend flop_chains [get_pins "[$inst getName]/CLK"] $chain
    foreach outer [lrange $chain 1 end] {
        dict set parents [$outer getName] 1
    }
}
foreach {pin chain} $flop_chains {
    set mux ""
    foreach inst $chain {
        if {[string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            set mux $inst
        }
    }
    if {$mux eq ""} {
        lappend core_pins $pin
    } else {
        dict lappend mux_pins [$mux getName] $pin
    }
    set first [lindex $chain 0]
    if {[$first findITerm GCLK] ne "NULL" && ![dict exists $parents [$first getName]]} {
        dict lappend bank_pins [$first getName] $pin
    }
}
foreach round {1 2} {
    estimate_parasitics -global_routing
    set core_mean [mean_arrival $core_pins]
    global_route -start_incremental
    set moves {}
    if {$round == 1} {
        dict for {mux pins} $mux_pins {
            set branch [expr {[string match *fe_clk* $mux] ? "fe" : "spi"}]
            set driver [$block findInst ${branch}_test_clk_root]
            set error [expr {([mean_arrival $pins] - $core_mean) / $::bank_stage}]
            set count [expr {($error < 0 ? 1 : -1) * int(floor(abs($error) + 0.4))}]
            lappend moves [format "%s %+d" ${branch}_test_clk [shift_pin $block $driver A $count]]
        }
    } else {
        dict for {gate pins} $bank_pins {
            set offset [expr {[mean_arrival $pins] - $core_mean}]
            if {abs($offset) > 0.15} {
                set count [expr {-int(round($offset / $::bank_stage))}]
                set moved [shift_pin $block [$block findInst $gate] CLK $count]
                if {$moved != 0} {
                    lappend moves [format "%s %+d" $gate $moved]
                }
            }
        }
    }
    detailed_placement
    global_route -end_incremental
    puts [format "Round %d: core flops at %.3f ns in shift mode, delay stages moved: %s" $round $core_mean [join $moves ", "]]
}
estimate_parasitics -global_routing
dict for {mux pins} $mux_pins {
    puts [format "Flops below %s: %.3f ns against the core flops' %.3f ns" $mux [mean_arrival $pins] [mean_arrival $core_pins]]
}
unset_case_analysis [get_ports test_mode]

check_placement -verbose

# Join the new cells to the grid
global_connect
check_supply_pins $block

write_db $::env(FLOW_DIR)/9_groute.odb

# Report timing and congestion
estimate_parasitics -global_routing
set report $::env(REPORT_DIR)/9_groute_timing.rpt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 >> $report
set summary [format "WNS %.3f ns, TNS %.3f ns at the slow corner, hold %.3f ns at the fast corner, %d congested edges" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min] $overflow]
puts $summary
set channel [open $::env(REPORT_DIR)/9_groute_summary.txt w]
puts $channel $summary
close $channel
# Stop on overflow
# Detailed routing never clears what global routing leaves over capacity.
if {$overflow > 0} {
    error "global routing left $overflow overflow"
}
