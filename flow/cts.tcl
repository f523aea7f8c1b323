# Clock tree

read_db $::env(FLOW_DIR)/7_scan.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Take the early sinks off the core clock
# The SRAM clock pins and the test inputs of the clock muxes are hung on taps of
# their own once the tree is built, so the tree builder must not balance them.
set root_net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend sram_pins [$inst findITerm A_CLK]
    }
}
set mux_pins {}
foreach mux {u_core/u_fe_clk_mux/u_cell u_core/u_spi_clk_mux/u_cell} {
    lappend mux_pins [[$block findInst $mux] findITerm A1]
}
foreach iterm [concat $sram_pins $mux_pins] {
    if {[$iterm getNet] ne $root_net} {
        error "[[$iterm getInst] getName] is not clocked from [$root_net getName]"
    }
    $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins and [llength $mux_pins] clock mux inputs set aside"

# Build the tree
# The kit's fanout limit of 8 also binds clock buffers, so clusters hold 8 sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
write_db $::env(FLOW_DIR)/8_1_tree.odb

# Measure clock arrivals at the slow corner
proc clock_arrival {pins} {
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    return [list [expr {$sum / [llength $pins]}] $low $high]
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc flop_clock_pins {block pattern {others {}}} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set net [string map {\\ {}} [[[$inst findITerm CLK] getNet] getName]]
        if {![string match $pattern $net]} {
            continue
        }
        set excluded 0
        foreach other $others {
            if {[string match $other $net]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend pins [get_pins [pin_name [$inst findITerm CLK]]]
        }
    }
    return $pins
}
set gated_nets {u_core/u_mp_est/lane_clk u_core/u_tracker/dp_clk u_core/u_tracker/u_mf_eq/u_dec_buf/ring_clk}
set branch_patterns {*fe_clk_int* *spi_clk_int*}
foreach net $gated_nets {
    lappend branch_patterns *${net}*
}
estimate_parasitics -placement
set core_pins [flop_clock_pins $block * $branch_patterns]
lassign [clock_arrival $core_pins] flop_mean flop_low flop_high
puts [format "Core flops: mean %.3f ns, %.3f to %.3f ns" $flop_mean $flop_low $flop_high]

# List the taps of the tree
# Each net of the core_clk tree is a tap, at the arrival of its driver. Only
# the tree builder's own buffers count, so no branch taps itself.
proc tree_taps {block root_net} {
    set driver [[$root_net getFirstOutput] getInst]
    set root_pin [get_pins [pin_name [$root_net getFirstOutput]]]
    set taps [list [list $root_net [get_property $root_pin arrival_max_rise] [$driver getLocation]]]
    set queue [list $root_net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
                continue
            }
            set out [[$inst findITerm X] getNet]
            lappend taps [list $out [get_property [get_pins [pin_name [$inst findITerm X]]] arrival_max_rise] [$inst getLocation]]
            lappend queue $out
        }
    }
    return $taps
}

# Hang a group of sinks on a tap
# A driver sits at the tap and one buffer at the middle of each group.
proc hang_branch {block name tap_net tap_location groups} {
    set db [ord::get_db]
    set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] ${name}_root]
    $driver setLocation {*}$tap_location
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $tap_net
    set trunk [odb::dbNet_create $block ${name}_trunk]
    $trunk setSigType CLOCK
    [$driver findITerm X] connect $trunk
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] found px py
            incr x $px
            incr y $py
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] ${name}_leaf_$index]
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $trunk
        set leaf [odb::dbNet_create $block ${name}_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm X] connect $leaf
        foreach iterm $group {
            $iterm connect $leaf
        }
        incr index
    }
    return $driver
}

# Choose the tap that brings a branch nearest its target
# The branch is first measured from the root, which gives its own delay. Its
# long wires are buffered once the tap is chosen.
proc place_branch {block name root_net groups target measure} {
    set driver [hang_branch $block $name $root_net [[[$root_net getFirstOutput] getInst] getLocation] $groups]
    estimate_parasitics -placement
    set taps [tree_taps $block $root_net]
    set tap [lindex $taps 0]
    for {set round 0} {$round < 3} {incr round} {
        set branch_delay [expr {[{*}$measure] - [lindex $tap 1]}]
        set best [lindex $taps 0]
        foreach candidate $taps {
            if {abs([lindex $candidate 1] + $branch_delay - $target) < abs([lindex $best 1] + $branch_delay - $target)} {
                set best $candidate
            }
        }
        set tap $best
        lassign $tap net arrival location
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        $driver setLocation {*}$location
        estimate_parasitics -placement
    }
    repair_clock_nets
    estimate_parasitics -placement
    puts [format "%s: branch %.3f ns, tap %s at %.3f ns, arrival %.3f ns against %.3f ns" \
        $name $branch_delay [$net getName] $arrival [{*}$measure] $target]
}

# Clock the SRAMs about 1.0 ns ahead of the flops
# The macro samples its inputs about 1.0 ns after A_CLK at the slow corner, so
# an early pin lets it sample with the flops.
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west {}
set east {}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] found x y
    if {$x < $die_middle} {
        lappend west $iterm
    } else {
        lappend east $iterm
    }
}
set sram_clock_pins {}
foreach iterm $sram_pins {
    lappend sram_clock_pins [get_pins [pin_name $iterm]]
}
proc sram_arrival {} {
    return [lindex [clock_arrival $::sram_clock_pins] 0]
}
place_branch $block sram_clk $root_net [list $west $east] [expr {$flop_mean - 1.0}] sram_arrival

# Feed the clock muxes from early taps
# In shift mode the front-end and SPI flops run on core_clk through the mux and
# their own small trees, so each mux input is tapped early enough that those
# flops end with the core flops.
proc branch_arrival {} {
    return [lindex [clock_arrival $::branch_pins] 0]
}
set_case_analysis 1 [get_ports test_mode]
foreach branch {fe spi} iterm $mux_pins {
    set ::branch_pins [flop_clock_pins $block *${branch}_clk_int*]
        place_branch $block ${branch}_test_clk $root_net [list [list $iterm]] $flop_mean branch_arrival
}
unset_case_analysis [get_ports test_mode]

# Buffer each gate's output at its branch
# The weak gate cell cannot drive the wire to its branch's first buffers, so
# the gate moves to the root of its register tree and a strong buffer takes
# its output.
foreach net $gated_nets {
    set gated [$block findNet $net]
    set gate [[$gated getFirstOutput] getInst]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
            $gate setLocation {*}[[$iterm getInst] getLocation]
        }
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] [file tail $net]_drive]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set gate_out [odb::dbNet_create $block [file tail $net]_gate]
    $gate_out setSigType CLOCK
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gate_out
    [$buffer findITerm A] connect $gate_out
    [$buffer findITerm X] connect $gated
}

# Move the clock gates up the tree
# A gated branch hangs below a leaf of the tree and would end about a gate and
# a small tree after the free flops, so each gate takes an earlier tap. A gate
# that sits behind another gate keeps to that gate's tree, so that it still
# stops with it.
proc clock_parent {block iterm root_net gated_nets} {
    set net [$iterm getNet]
    while {$net ne $root_net && [$net getName] ni $gated_nets} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "clock of [[$iterm getInst] getName] comes through [$driver getName]"
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
foreach net $gated_nets {
    set gate [[[$block findNet [file tail $net]_gate] getFirstOutput] getInst]
    set clock_pin [$gate findITerm CLK]
    set parent [clock_parent $block $clock_pin $root_net $gated_nets]
    $clock_pin disconnect
    set ::branch_pins [flop_clock_pins $block *${net}*]
    place_branch $block [file tail $net]_tap $parent [list [list $clock_pin]] $flop_mean branch_arrival
}

# Remove tree buffers left without loads
# Sinks moved to taps of their own can leave a buffer of the old tree idle.
set removed 1
set idle 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getITerms]] == 1} {
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            set removed 1
            incr idle
        }
    }
}
puts "$idle idle tree buffers removed"

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold
# Hold buffers are listed by comparing the instances before and after the repair.
repair_timing -setup -skip_last_gasp
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05
set channel [open $::env(REPORT_DIR)/hold_buffers.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        puts $channel [$inst getName]
    }
}
close $channel
detailed_placement
check_placement -verbose

# Join the new cells to the grid
global_connect
check_supply_pins $block

write_db $::env(FLOW_DIR)/8_cts.odb

# Report the tree and timing
estimate_parasitics -placement
lassign [clock_arrival $core_pins] flop_mean flop_low flop_high
set sram_mean [sram_arrival]
set report $::env(REPORT_DIR)/8_cts_timing.rpt
report_clock_latency -clock core_clk > $report
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 20 -digits 3 >> $report
set summary [format "WNS %.3f ns, TNS %.3f ns at the slow corner, hold %.3f ns at the fast corner; core flops %.3f to %.3f ns (mean %.3f), SRAM pins mean %.3f ns" \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] [worst_slack -corner fast -min] \
    $flop_low $flop_high $flop_mean $sram_mean]
puts $summary
set channel [open $::env(REPORT_DIR)/8_cts_summary.txt w]
puts $channel $summary
close $channel
