# Timing ECO on the routed database

read_db $::env(FLOW_DIR)/10_route.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
source $::env(PROJECT_DIR)/flow/spef_scale.tcl
source $::env(PROJECT_DIR)/flow/clock_balance.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give the incremental router every track
# The share of the tracks that the global-route stage keeps back for the
# detailed router is released, since every net is detail-routed by now and
# the ECO reroutes only a few. With it held back, the first balance trial on
# run 22's routed database had three of its changed clock nets sent 740 to
# 970 um out of their way, and 36 flops ended 0.3 to 0.4 ns late.
set routing_layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $routing_layers 0

# Extract the routed wires in a session of their own
# Extraction drops the router's patches and leaves slanted wires that the
# detailed router then refuses, so this session only reads the SPEF. Each
# corner reads it with sign-off's capacitance scale.
proc extract_routed {odb_file spef_file} {
    exec env VIEWS_ODB=$odb_file VIEWS_SPEF=$spef_file openroad -exit -no_init -no_splash -threads 1 \
        $::env(PROJECT_DIR)/flow/views_spef.tcl >@ stdout 2>@ stderr
    read_spef_corners $spef_file
    set setup [worst_slack -corner slow -max]
    set hold [worst_slack -corner fast -min]
    puts [format "Extracted: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" $setup $hold]
    return [list $setup $hold]
}

# List the register clock pins over the typical corner's slew target
# Sign-off holds clock pins to 150 ps at the typical corner, which this
# session does not load; run 33's slow-corner slew round left one leaf at
# 165.91 ps there. flow/clock_slew.tcl reads the written database in a
# session of its own for each mode, at the typical corner's capacitance
# scale, and the worse mode's slew of each pin is kept.
set clock_slew_target 0.140
proc typical_clock_misses {odb_file spef_file} {
    set typical_spef [file rootname $spef_file]_typical.spef
    write_scaled_spef $spef_file $typical_spef $::env(RC_SCALE_TYPICAL)
    set sdc_files [dict create func $::env(PROJECT_DIR)/constraints/jialing_chip.func.sdc \
        shift $::env(PROJECT_DIR)/constraints/jialing_chip.shift.sdc]
    set commands {}
    foreach mode {func shift} {
        lappend commands [format "env CLOCK_SLEW_ODB=%s CLOCK_SLEW_SPEF=%s CLOCK_SLEW_MODE=%s CLOCK_SLEW_SDC=%s CLOCK_SLEW_LIMIT=%s CLOCK_SLEW_OUT=%s openroad -exit -no_init -no_splash -threads 1 %s & pid_%s=\$!" \
            $odb_file $typical_spef $mode [dict get $sdc_files $mode] $::clock_slew_target $::env(REPORT_DIR)/clock_slew_$mode.txt \
            $::env(PROJECT_DIR)/flow/clock_slew.tcl $mode]
    }
    exec bash -c "[join $commands {; }]; wait \$pid_func && wait \$pid_shift" >@ stdout 2>@ stderr
    set misses {}
    foreach mode {func shift} {
        set channel [open $::env(REPORT_DIR)/clock_slew_$mode.txt]
        set text [read $channel]
        close $channel
        foreach line [split [string trim $text] \n] {
            if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
                error "clock slew list holds an unreadable line: $line"
            }
            if {![dict exists $misses $name] || [dict get $misses $name] < $slew} {
                dict set misses $name $slew
            }
        }
    }
    return $misses
}

proc miss_drivers {pins} {
    set drivers {}
    foreach name $pins {
        set net [get_nets -of_objects [get_pins $name]]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {$inst ni $drivers} {
                lappend drivers $inst
            }
        }
    }
    return $drivers
}

proc larger_size {master_name} {
    if {![regexp {^(.*_)(\d+)$} $master_name -> family size]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet ${family}*] {
        set name [get_name $cell]
        set dont_use 0
        foreach pattern $::env(FLOW_DONT_USE) {
            if {[string match $pattern $name]} {
                set dont_use 1
            }
        }
        if {[regexp "^${family}(\\d+)\$" $name -> other] && $other > $size && !$dont_use
            && ($best eq "" || $other < [lindex $best 0])} {
            set best [list $other $name]
        }
    }
    return [lindex $best 1]
}

# Size up the drivers of the clock pins over the typical target
# The slow corner's slew of each pin is scaled by the pin's own ratio of
# typical to slow slew, and its driver is sized up until the slow slew meets
# the scaled target. A driver with no larger size, or fixed in place, is
# returned to be buffered.
proc size_clock_drivers {misses} {
    set unsized {}
    dict for {name typical} $misses {
        set pin [get_pins $name]
        set slow [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set target [expr {$slow * $::clock_slew_target / $typical}]
        for {set step 0} {$step < 4 && $slow > $target} {incr step} {
            set resized 0
            foreach inst [miss_drivers [list $name]] {
                set master [[$inst getMaster] getName]
                set larger [larger_size $master]
                if {$larger ne "" && [$inst getPlacementStatus] eq "PLACED"} {
                    replace_cell [$inst getName] $larger
                    puts [format "ECO: %s %s to %s for %s at %.1f ps typical" [$inst getName] $master $larger $name [expr {$typical * 1000}]]
                    set resized 1
                } elseif {[$inst getName] ni $unsized} {
                    lappend unsized [$inst getName]
                }
            }
            if {!$resized} {
                break
            }
            set slow [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
    }
    return $unsized
}

# Buffer the output nets of cells whose size cannot grow
# The buffer goes beside the driver and takes the long wire, which has no
# extracted wires until it is routed, so the next round judges it. It is
# made in the database, because insert_buffer crashed here (signal 11 in
# makeNewInstName) on this flat netlist. The new net keeps the old net's
# signal type and rule.
proc buffer_outputs {block names buffer_name} {
    set buffer_master [[ord::get_db] findMaster $buffer_name]
    foreach name $names {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            set index [llength [$block getInsts]]
            set buffer [odb::dbInst_create $block $buffer_master eco_slew_buffer_$index]
            set long_net [odb::dbNet_create $block eco_slew_net_$index]
            $long_net setSigType [$net getSigType]
            if {[$net getNonDefaultRule] ne "NULL"} {
                $long_net setNonDefaultRule [$net getNonDefaultRule]
            }
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    $load disconnect
                    $load connect $long_net
                }
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $long_net
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            puts "ECO: [$net getName] buffered after $name by [$buffer getName]"
        }
    }
}

lassign [extract_routed $::env(FLOW_DIR)/10_route.odb $::env(FLOW_DIR)/10_route.spef] setup hold
set last_odb $::env(FLOW_DIR)/10_route.odb
set last_spef $::env(FLOW_DIR)/10_route.spef
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set summary [format "Routed: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses" $setup $hold $electrical]

# Note the cells and net sizes before the repair
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

proc net_sizes {block} {
    set sizes {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set sizes [$net getName] [llength [$net getITerms]]
        }
    }
    return $sizes
}

# Note the global routes of the clock nets before a clock change
proc clock_guides {block} {
    set saved {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set via [$guide getViaLayer]
            lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
        }
        if {[llength $guides] > 0} {
            dict set saved [$net getName] $guides
        }
    }
    return $saved
}
set saved_guides {}

# Give a changed clock net its earlier global route back
# On run 27's routed database the incremental global route sent changed clock
# nets 109 to 745 um out of their way: u_core/fe_clk_int, whose pins lie
# within 275 by 598 um and whose first route crossed the SRAM column on
# Metal5, went round the column's west end, and the fe_clk flops and every
# sink below them ended 0.7 ns later than the balance had predicted. A
# changed clock net whose new route leaves the box of its earlier route and
# its pins by more than a gcell keeps its earlier route, and each pin off that
# route gets an L-shaped branch of one gcell's width, on every routing layer,
# to the nearest earlier guide.
proc routing_layer_names {} {
    set tech [ord::get_db_tech]
    set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set names {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
            lappend names [$layer getName]
        }
    }
    return $names
}

proc add_guide {net layer via x0 y0 x1 y1 term} {
    set tech [ord::get_db_tech]
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    if {$term} {
        $guide setIsConnectedToTerm 1
    }
}

proc keep_clock_routes {block changed_nets} {
    if {[dict size $::saved_guides] == 0} {
        return 0
    }
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set step_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set step_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
    set origin_x [lindex $grid_x 0]
    set origin_y [lindex $grid_y 0]
    set layers [routing_layer_names]
    set kept 0
    dict for {name net} $changed_nets {
        if {[$net getSigType] ne "CLOCK" || ![dict exists $::saved_guides $name] || [llength [$net getGuides]] == 0} {
            continue
        }
        set old [dict get $::saved_guides $name]
        set xs {}
        set ys {}
        foreach entry $old {
            lassign $entry layer via x0 y0 x1 y1
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set cx [expr {([$box xMin] + [$box xMax]) / 2}]
            set cy [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins $cx $cy
            lappend xs $cx
            lappend ys $cy
        }
        set min_x [expr {[tcl::mathfunc::min {*}$xs] - $step_x}]
        set max_x [expr {[tcl::mathfunc::max {*}$xs] + $step_x}]
        set min_y [expr {[tcl::mathfunc::min {*}$ys] - $step_y}]
        set max_y [expr {[tcl::mathfunc::max {*}$ys] + $step_y}]
        set excess 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set excess [expr {max($excess, $min_x - [$box xMin], [$box xMax] - $max_x, $min_y - [$box yMin], [$box yMax] - $max_y)}]
        }
        if {$excess <= 0} {
            continue
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach entry $old {
            lassign $entry layer via x0 y0 x1 y1 term
            add_guide $net $layer [expr {$via eq "" ? $layer : $via}] $x0 $y0 $x1 $y1 $term
        }
        set branches 0
        foreach {cx cy} $pins {
            set best {}
            foreach entry $old {
                lassign $entry layer via x0 y0 x1 y1
                set px [expr {min(max($cx, $x0), $x1)}]
                set py [expr {min(max($cy, $y0), $y1)}]
                set distance [expr {abs($px - $cx) + abs($py - $cy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $px $py]
                }
            }
            lassign $best distance px py
            if {$distance == 0} {
                continue
            }
            # Gcells of the pin, the corner and the end of the branch
            set gx [expr {$origin_x + (($cx - $origin_x) / $step_x) * $step_x}]
            set gy [expr {$origin_y + (($cy - $origin_y) / $step_y) * $step_y}]
            set tx [expr {$origin_x + (($px - $origin_x) / $step_x) * $step_x}]
            set ty [expr {$origin_y + (($py - $origin_y) / $step_y) * $step_y}]
            add_guide $net Metal1 [lindex $layers 0] $gx $gy [expr {$gx + $step_x}] [expr {$gy + $step_y}] 1
            foreach layer $layers {
                add_guide $net $layer $layer [expr {min($gx, $tx)}] $gy [expr {max($gx, $tx) + $step_x}] [expr {$gy + $step_y}] 0
                add_guide $net $layer $layer $tx [expr {min($gy, $ty)}] [expr {$tx + $step_x}] [expr {max($gy, $ty) + $step_y}] 0
            }
            foreach lower [lrange $layers 0 end-1] upper [lrange $layers 1 end] {
                foreach {x y} [list $gx $gy $tx $gy $tx $ty] {
                    add_guide $net $lower $upper $x $y [expr {$x + $step_x}] [expr {$y + $step_y}] 0
                }
            }
            incr branches
        }
        puts [format "ECO: clock net %s keeps its earlier route, which the new one left by %.0f um, with %d branches" \
            $name [expr {$excess / 1000.0}] $branches]
        incr kept
    }
    return $kept
}

# Legalize new and resized cells around the untouched ones
proc legalize_changes {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
            && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Route the nets of new, resized and moved cells and of changed pins
# A changed net that still has wires after the incremental global route has
# them dropped, since the detailed router refuses the straight-line wires
# that an older release left there. In runs 20 and 21 none was left.
proc route_changes {block cells_before nets_before report} {
    set changed_cells 0
    set changed_nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    dict for {name size} [net_sizes $block] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $size} {
            dict set changed_nets $name [$block findNet $name]
        }
    }

    global_route -end_incremental

    # Remove the buffers that the clock balance left without loads
    foreach name $::dead_feeders {
        set inst [$block findInst $name]
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
            dict unset changed_nets [$output getName]
            odb::dbNet_destroy $output
        }
        odb::dbInst_destroy $inst
        puts "ECO: $name removed, since it drives nothing"
    }
    set ::dead_feeders {}
    keep_clock_routes $block $changed_nets
    set ::saved_guides {}

    # Report the changed clock nets that leave their pins' box
    foreach net [dict values $changed_nets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getGuides]] == 0} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set excess 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set excess [expr {max($excess, [tcl::mathfunc::min {*}$xs] - [$box xMin], [$box xMax] - [tcl::mathfunc::max {*}$xs],
                [tcl::mathfunc::min {*}$ys] - [$box yMin], [$box yMax] - [tcl::mathfunc::max {*}$ys])}]
        }
        if {$excess > 100000} {
            puts [format "ECO: clock net %s is routed up to %.0f um outside its pins" [$net getName] [expr {$excess / 1000.0}]]
        }
    }

    set destroyed 0
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO: $changed_cells cells new, resized or moved, [dict size $changed_nets] nets to route again, $destroyed of them with wires left to drop"

    set route_args [list -output_drc $report -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < 1 && [check_antennas] > 0} {incr round} {
        repair_antennas -ratio_margin 10
        detailed_route {*}$route_args
    }
    global_connect
    check_supply_pins $block
    return $changed_cells
}

# Balance the tree on the extracted wires
# The tree and global-route stages balance on estimates, and run 20's
# extracted tree spread 0.719 ns at slow. The changed clock nets are routed
# and the chip extracted again, so that the repair sees their wires. A new
# stage's delay is predicted before it is routed, and on run 26's tree
# database the prediction put the earliest flop 0.15 ns too late, so a second
# round balances what the extracted chip still shows.
# Each round first sizes the clock drivers that the typical corner's slew
# target needs, so that the balance times the resized tree. A third round
# runs only where the extracted derated skew is still above the limit that
# the endpoint stages keep.
for {set round 1} {$round <= 3} {incr round} {
    set cells_before [cell_states $block]
    set nets_before [net_sizes $block]
    set saved_guides [clock_guides $block]
    global_route -start_incremental
    set clock_misses [typical_clock_misses $last_odb $last_spef]
    puts "ECO: [dict size $clock_misses] register clock pins above $clock_slew_target ns at the typical corner"
    set unsized [size_clock_drivers $clock_misses]
    buffer_outputs $block $unsized sg13g2_buf_8
    set changes [balance_tree $block [expr {$round < 3 ? 0.0 : $::env(ECO_CLOCK_SKEW) + 0.05}]]
    if {$changes == 0 && [dict size $clock_misses] == 0} {
        global_route -end_incremental
        break
    }
    legalize_changes $block $cells_before
    route_changes $block $cells_before $nets_before $::env(REPORT_DIR)/11_eco_clock${round}_drc.rpt
    write_db $::env(FLOW_DIR)/11_eco_clock.odb
    lassign [extract_routed $::env(FLOW_DIR)/11_eco_clock.odb $::env(FLOW_DIR)/11_eco_clock.spef] setup hold
    set last_odb $::env(FLOW_DIR)/11_eco_clock.odb
    set last_spef $::env(FLOW_DIR)/11_eco_clock.spef
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    append summary [format "; after clock balance round %d: setup %.3f ns, hold %.3f ns, %d slew and capacitance misses, %d clock pins resized or buffered for the typical slew" \
        $round $setup $hold $electrical [dict size $clock_misses]]
}

# Repair what the extracted timing still fails
# The repair sees the extracted parasitics of every net it leaves alone, at
# sign-off's corners. The setup margin covers only what is left between the
# two timers.
set setup_margin $::env(ECO_SETUP_MARGIN)
# A hold slack of exactly zero is repaired too, since the clock balance can
# leave one (+0.00007 ns on run 22's routed database once its lifts kept the
# fanout limit).
set hold_floor 0.01
if {$setup < $setup_margin || $hold < $hold_floor || ($electrical > 0 && $::env(ECO_REPAIR_DESIGN))} {
    set cells_before [cell_states $block]
    set nets_before [net_sizes $block]
    global_route -start_incremental

    # Keep the repair off the cells that earlier stages fixed in place
    set firm {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock] && ![$inst isPad]} {
            lappend firm $inst
            $inst setDoNotTouch 1
        }
    }
    puts "ECO: [llength $firm] firm cells left untouched"

    # Repair design only where the settings ask for it
    # Its new buffers have no parasitics until they are routed, so the setup
    # repair that follows judges them by wire-load models. On run 07 the
    # buffers that it put on the FIFO read select ended 1.2 ns slower once
    # routed, and setup went from -0.74 to -1.00 ns.
    if {$electrical > 0 && $::env(ECO_REPAIR_DESIGN)} {
        repair_design
    }

    # Resize and swap pins only
    # Rebuffering builds its trees from the global routes, which a routed net
    # need not match: on run 07 it stopped with RSZ-0074.
    if {$setup < $setup_margin} {
        repair_timing -setup -skip_last_gasp -setup_margin $setup_margin \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }

    # Free the firm cells again, since the hold repair inserts buffers at
    # their pins and gives up on a pin whose cell may not be touched
    foreach inst $firm {
        $inst setDoNotTouch 0
    }
    if {$hold < $hold_floor} {
        set before_hold [cell_states $block]
        repair_timing -hold -hold_margin 0.03

        # Add the hold buffers to the list of earlier stages
        set hold_file $::env(REPORT_DIR)/hold_buffers.txt
        set hold_buffers {}
        if {[file exists $hold_file]} {
            set channel [open $hold_file]
            foreach name [split [string trim [read $channel]] \n] {
                dict set hold_buffers $name 1
            }
            close $channel
        }
        foreach inst [$block getInsts] {
            if {![dict exists $before_hold [$inst getName]]} {
                dict set hold_buffers [$inst getName] 1
            }
        }
        set channel [open $hold_file w]
        puts $channel [join [dict keys $hold_buffers] \n]
        close $channel
    }

    legalize_changes $block $cells_before
    set changed_cells [route_changes $block $cells_before $nets_before $::env(REPORT_DIR)/11_eco_drc.rpt]

    # Time the repaired chip
    write_db $::env(FLOW_DIR)/11_eco.odb
    lassign [extract_routed $::env(FLOW_DIR)/11_eco.odb $::env(FLOW_DIR)/11_eco.spef] setup hold
    set last_odb $::env(FLOW_DIR)/11_eco.odb
    set last_spef $::env(FLOW_DIR)/11_eco.spef
    append summary [format "; after the ECO: setup %.3f ns, hold %.3f ns, %d cells changed" $setup $hold $changed_cells]
}

# Skew the endpoints that the repair left
# The repair's own timer sees every endpoint met, while the extracted chip
# still misses (-0.120 ns in run 21's trial), so the capture clocks of the
# endpoints that miss are delayed on the extracted timing. A second round
# takes the endpoints that the first one leaves within half the margin once
# its stages are routed (best_lag of the tap search at +0.026 ns in the
# second balance trial on run 22's routed database).
for {set round 1} {$round <= 2 && $setup < $setup_margin / 2} {incr round} {
    set cells_before [cell_states $block]
    set nets_before [net_sizes $block]
    set saved_guides [clock_guides $block]
    global_route -start_incremental
    skew_endpoints $block
    legalize_changes $block $cells_before
    set changed_cells [route_changes $block $cells_before $nets_before $::env(REPORT_DIR)/11_eco_skew_drc.rpt]
    write_db $::env(FLOW_DIR)/11_eco.odb
    lassign [extract_routed $::env(FLOW_DIR)/11_eco.odb $::env(FLOW_DIR)/11_eco.spef] setup hold
    set last_odb $::env(FLOW_DIR)/11_eco.odb
    set last_spef $::env(FLOW_DIR)/11_eco.spef
    append summary [format "; after skew round %d: setup %.3f ns, hold %.3f ns, %d cells changed" \
        $round $setup $hold $changed_cells]
}

# Repair the slew misses that the routed wires still show
# Round one's repair_design judges its new buffers on wire-load models
# (EST-0027), and on run 12 it left 13 pins over their slew limit once routed.
# Here each driver of such a net is sized up against the extracted wires, or
# buffered where its family has no larger size, and the chip is routed and
# extracted again. The output pads' pad pins face the board and are left out.
proc electrical_misses {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators -corner slow
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "slew or capacitance report names $name, which is no pin"
        }
        if {![[[sta::sta_to_db_pin $pin] getInst] isPad] && $name ni $pins} {
            lappend pins $name
        }
    }
    return $pins
}

set slew_rounds 0
set misses [electrical_misses]
set clock_misses [typical_clock_misses $last_odb $last_spef]
append summary [format "; %d clock pins above %.3f ns at the typical corner" [dict size $clock_misses] $clock_slew_target]
while {([llength $misses] > 0 || [dict size $clock_misses] > 0) && $slew_rounds < 2} {
    incr slew_rounds
    puts "ECO slew round $slew_rounds: [llength $misses] pins over, [join $misses {, }]"
    puts "ECO slew round $slew_rounds: [dict size $clock_misses] clock pins over at the typical corner, [join [dict keys $clock_misses] {, }]"
    set cells_before [cell_states $block]
    set nets_before [net_sizes $block]
    global_route -start_incremental

    # Size up the drivers until the extracted wires pass
    # A resized driver keeps its net and so its extracted wires. Cells that
    # earlier stages fixed in place are buffered instead, since legalization
    # leaves them where they are.
    set buffered [size_clock_drivers $clock_misses]
    for {set step 0} {$step < 4 && [llength $misses] > 0} {incr step} {
        foreach inst [miss_drivers $misses] {
            set master [[$inst getMaster] getName]
            set larger [larger_size $master]
            if {$larger ne "" && [$inst getPlacementStatus] eq "PLACED"} {
                replace_cell [$inst getName] $larger
                puts "ECO: [$inst getName] $master to $larger"
            } elseif {[$inst getName] ni $buffered} {
                lappend buffered [$inst getName]
            }
        }
        set misses [electrical_misses]
    }
    buffer_outputs $block $buffered sg13g2_buf_8

    legalize_changes $block $cells_before
    set changed [route_changes $block $cells_before $nets_before $::env(REPORT_DIR)/11_eco_drc.rpt]
    write_db $::env(FLOW_DIR)/11_eco.odb
    lassign [extract_routed $::env(FLOW_DIR)/11_eco.odb $::env(FLOW_DIR)/11_eco.spef] setup hold
    set last_odb $::env(FLOW_DIR)/11_eco.odb
    set last_spef $::env(FLOW_DIR)/11_eco.spef
    set misses [electrical_misses]
    set clock_misses [typical_clock_misses $last_odb $last_spef]
    append summary [format "; after slew round %d: setup %.3f ns, hold %.3f ns, %d cells changed, %d pins over, %d clock pins over at the typical corner" \
        $slew_rounds $setup $hold $changed [llength $misses] [dict size $clock_misses]]
}

# Restore the global-route stage's track adjustment for the later stages
set_global_routing_layer_adjustment $routing_layers $::env(GRT_ADJUSTMENT)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Write the summary
check_antennas -report_file $::env(REPORT_DIR)/11_eco_antennas.rpt
set channel [open $::env(REPORT_DIR)/11_eco_summary.txt w]
puts $channel "$summary (slow corner setup, fast corner hold, extracted)"
close $channel
report_checks -path_delay max -corner slow -group_path_count 5 > $::env(REPORT_DIR)/11_eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 5 >> $::env(REPORT_DIR)/11_eco_timing.rpt

write_db $::env(FLOW_DIR)/11_eco.odb
