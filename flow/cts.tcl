# Clock tree

read_db $::env(FLOW_DIR)/7_scan.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Take the early sinks off the core clock
# The SRAM clock pins, the test inputs of the clock muxes and the flops of the
# pin channels are hung on branches of their own once the tree is built, so
# the tree builder must not balance them.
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

# Find the read-data flops in the pin channels
# Each channel holds the capture flops of the macros that face it. The tree
# builder treats each macro column as one blockage and puts their leaves at
# its edges, up to 1 mm away, so these flops get leaves of their own. Flops
# behind a clock gate stay with their gate, which stands beside them.
set capture_pins {}
foreach iterm $sram_pins {
    set macro [$iterm getInst]
    regsub {_b[01]_} [file dirname [$macro getName]] _ channel
    foreach out [$macro getITerms] {
        if {![string match A_DOUT* [[$out getMTerm] getName]] || [$out getNet] eq "NULL"} {
            continue
        }
        foreach load [[$out getNet] getITerms] {
            set flop [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[$flop getMaster] getName]]
                && [[$flop findITerm CLK] getNet] eq $root_net} {
                dict lappend capture_pins $channel [$flop findITerm CLK]
            }
        }
    }
}

# Add the other flops of the channels
# A flop inside a macro column can only stand in a pin channel. It joins the
# channel whose read-data flops lie nearest.
set columns {}
foreach iterm $sram_pins {
    set box [[$iterm getInst] getBBox]
    set side [expr {[$box xMin] < ([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
    if {![dict exists $columns $side]} {
        dict set columns $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $columns $side] x0 y0 x1 y1
    dict set columns $side [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}
set channel_centres {}
dict for {channel pins} $capture_pins {
    set x 0
    set y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
    }
    dict set channel_centres $channel [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}
set captured [lmap iterm [concat {*}[dict values $capture_pins]] {$iterm getId}]
set channel_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $root_net || [$clock_pin getId] in $captured} {
        continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set inside 0
    foreach box [dict values $columns] {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set inside 1
        }
    }
    if {!$inside} {
        continue
    }
    set nearest ""
    set best 1e12
    dict for {channel centre} $channel_centres {
        set distance [expr {abs($x - [lindex $centre 0]) + 4 * abs($y - [lindex $centre 1])}]
        if {$distance < $best} {
            set best $distance
            set nearest $channel
        }
    }
    dict lappend capture_pins $nearest $clock_pin
    incr channel_flops
}
puts "$channel_flops other flops in the pin channels"

foreach iterm [concat $sram_pins $mux_pins {*}[dict values $capture_pins]] {
    if {[$iterm getNet] ne $root_net} {
        error "[[$iterm getInst] getName] is not clocked from [$root_net getName]"
    }
    $iterm disconnect
}
puts "[llength $sram_pins] SRAM clock pins, [llength $mux_pins] clock mux inputs and\
    [llength [concat {*}[dict values $capture_pins]]] read-data flops in [dict size $capture_pins] channels set aside"

# Build the tree
# The kit's fanout limit of 8 also binds clock buffers, so clusters hold 8 sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 250 -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Buffer long clock wires
# The stock limit of about 1.5 mm leaves wires across a macro unbuffered, and
# each such leaf ends 0.3 to 0.6 ns late. A limit of 600 um buffers them.
set clock_wire_length 600
repair_clock_nets -max_wire_length $clock_wire_length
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

# Trace a clock pin back through the tree's buffers to the pad, clock mux or
# clock gate that drives it
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Find the clock gates and the flops below each clock root
# A gate is any cell with a GCLK output, and a flop belongs to the first pad,
# mux or gate on its way back to the clock.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    }
}
set flop_roots {}
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [$clock_pin getNet] ne "NULL"} {
        dict lappend flop_roots [clock_root $clock_pin] [get_pins [pin_name $clock_pin]]
    }
}
estimate_parasitics -placement
set core_pins [dict get $flop_roots [[[$root_net getFirstOutput] getInst] getName]]
lassign [clock_arrival $core_pins] flop_mean flop_low flop_high
puts [format "Core flops: mean %.3f ns, %.3f to %.3f ns" $flop_mean $flop_low $flop_high]

# Find the net that clocks each gate: the pad's, a clock mux's or another
# gate's output
proc clock_parent {iterm root_net gated_nets} {
    set net [$iterm getNet]
    while {$net ne $root_net && $net ni [dict values $gated_nets]} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return $net
}
proc inner_gates {gate gate_parents gated_nets} {
    set inner {}
    dict for {other parent} $gate_parents {
        if {$parent eq [dict get $gated_nets $gate]} {
            lappend inner $other
        }
    }
    return $inner
}
proc flops_below {gate flop_roots gate_parents gated_nets} {
    set pins {}
    if {[dict exists $flop_roots [$gate getName]]} {
        set pins [dict get $flop_roots [$gate getName]]
    }
    foreach inner [inner_gates $gate $gate_parents $gated_nets] {
        lappend pins {*}[flops_below $inner $flop_roots $gate_parents $gated_nets]
    }
    return $pins
}
set gated_nets {}
foreach gate $gates {
    dict set gated_nets $gate [[$gate findITerm GCLK] getNet]
}
set gate_parents {}
foreach gate $gates {
    dict set gate_parents $gate [clock_parent [$gate findITerm CLK] $root_net $gated_nets]
}

# Sort the gates into unit and bank gates
# A gate that clocks other gates or more than 128 flops is a unit gate, like
# release 1.0's three, and gets a strong buffer and a branch of its own. Any
# other gate clocks one register bank beside it and stays a sink of the tree
# built from its parent's net, so that it adds only its own delay above the
# bank.
set unit_gates {}
set bank_gates {}
foreach gate $gates {
    if {[llength [inner_gates $gate $gate_parents $gated_nets]] > 0
        || [llength [flops_below $gate $flop_roots $gate_parents $gated_nets]] > 128} {
        lappend unit_gates $gate
    } else {
        lappend bank_gates $gate
    }
}
puts "[llength $unit_gates] unit gates and [llength $bank_gates] bank gates"

# Hang groups of sinks on a tap
# A driver sits at the tap and feeds a buffer at the middle of all groups, which
# drives one buffer at the middle of each group. The long wire from the tap then
# has a single load, and the groups end together. A single group is fed
# straight from the driver.
proc middle {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        incr x $px
        incr y $py
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
proc add_buffer {block name location input output {master sg13g2_buf_16}} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    return $buffer
}
proc hang_branch {block name tap_net tap_location groups} {
    set driver [add_buffer $block ${name}_root $tap_location $tap_net ${name}_feed]
    set feed [[$driver findITerm X] getNet]

    # Keep every middle buffer within the fanout limit of 8
    set sets [list $groups]
    if {[llength $groups] > 8} {
        set sets {}
        for {set first 0} {$first < [llength $groups]} {incr first 8} {
            lappend sets [lrange $groups $first [expr {$first + 7}]]
        }
    }
    set index 0
    set part 0
    foreach set_groups $sets {
        set trunk $feed
        if {[llength $sets] > 1} {
            set trunk [[[add_buffer $block ${name}_middle_$part [middle [concat {*}$set_groups]] $feed ${name}_trunk_$part] findITerm X] getNet]
        } elseif {[llength $set_groups] > 1} {
            set trunk [[[add_buffer $block ${name}_middle [middle [concat {*}$set_groups]] $feed ${name}_trunk] findITerm X] getNet]
        }
        foreach group $set_groups {
            set leaf [[[add_buffer $block ${name}_leaf_$index [middle $group] $trunk ${name}_$index] findITerm X] getNet]
            foreach iterm $group {
                $iterm connect $leaf
            }
            incr index
        }
        incr part
    }
    return $driver
}

# Rebuild the tree below each bank gate
# The tree builder gives a bank gate's output the same H-tree as a large net:
# in run 18 a bank of 67 flops had five levels of sg13g2_buf_16 below its gate
# (1.04 ns from the gate's clock pin to the flops), the first buffer of 17
# such trees drove 16 loads against the kit's fanout limit of 8, and every
# level kept the tree builder's double spacing. Each bank gate now drives one
# buffer beside it, which drives one leaf buffer for each group of at most 8
# sinks, with a middle level for banks of more than 64. The groups are cut by
# location: a set to be split into k groups is halved across its longer side,
# in proportion to the groups that each half gets, so no group holds more
# than 8. The new nets take the default routing rule.
proc cut_groups {items count} {
    # items: {object x y} triples; returns count lists of objects
    if {$count <= 1} {
        return [list [lmap item $items {lindex $item 0}]]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $items]
    set first_count [expr {$count / 2}]
    set first_size [expr {int(round(double([llength $items]) * $first_count / $count))}]
    return [concat [cut_groups [lrange $sorted 0 [expr {$first_size - 1}]] $first_count] \
        [cut_groups [lrange $sorted $first_size end] [expr {$count - $first_count}]]]
}
proc located {iterms} {
    return [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }]
}
proc rebuild_bank_tree {block gate} {
    set gated [[$gate findITerm GCLK] getNet]

    # Collect the sinks and the tree builder's buffers below the gate
    set sinks {}
    set buffers {}
    set nets [list $gated]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
    }
    $gated setNonDefaultRule NULL

    # Cut the sinks into groups of at most 8, and the groups into sets of at
    # most 8 where there are more than 8 groups
    set name [$gated getName]
    set group_count [expr {([llength $sinks] + 7) / 8}]
    set groups [cut_groups [located $sinks] $group_count]
    set driver [add_buffer $block ${name}_bank [$gate getLocation] $gated ${name}_bank_clk]
    set feed [[$driver findITerm X] getNet]
    if {$group_count <= 8} {
        set sets [list $groups]
        set trunks [list $feed]
    } else {
        set middles [lmap group $groups {list $group {*}[middle $group]}]
        set sets [cut_groups $middles [expr {($group_count + 7) / 8}]]
        set trunks {}
        set part 0
        foreach set_groups $sets {
            set location [middle [concat {*}$set_groups]]
            lappend trunks [[[add_buffer $block ${name}_middle_$part $location $feed ${name}_middle_${part}_clk] findITerm X] getNet]
            incr part
        }
    }
    set index 0
    foreach set_groups $sets trunk $trunks {
        foreach group $set_groups {
            set leaf [[[add_buffer $block ${name}_leaf_$index [middle $group] $trunk ${name}_leaf_${index}_clk sg13g2_buf_8] findITerm X] getNet]
            foreach iterm $group {
                $iterm connect $leaf
            }
            incr index
        }
    }
    return [list [llength $sinks] [llength $buffers] [expr {$index + [llength $trunks] + ($group_count > 8)}]]
}

# Delay a driver by a chain of buffers at its clock input
# Each stage is the kit's smallest buffer, which drives only the next stage
# beside it. Release 2.0's first full pass (run 18) used sg13g2_buf_16 for
# its 564 stages, which took 10.2 mW of the workload's power. Stacked on one
# spot before legalization, an sg13g2_buf_2 stage adds 0.11 ns at the slow
# corner; legalized and globally routed, 0.13 to 0.17 ns (run 19's first
# tree), since legalization spreads a chain over a few rows. Counts use
# 0.14 ns, and the branches are measured legalized.
set stage_delay 0.14
proc add_delay {block driver count {pin A}} {
    set db [ord::get_db]
    for {set index 0} {$index < $count} {incr index} {
        set input [$driver findITerm $pin]
        set net [$input getNet]
        set name [$driver getName]_delay_[incr ::delay_count]
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        set link [odb::dbNet_create $block ${name}_net]
        $link setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $link
        $input connect $link
    }
}
set delay_count 0

set rebuilt_sinks 0
set removed_buffers 0
set added_buffers 0
foreach gate $bank_gates {
    lassign [rebuild_bank_tree $block $gate] sinks removed added
    incr rebuilt_sinks $sinks
    incr removed_buffers $removed
    incr added_buffers $added
}
puts "[llength $bank_gates] bank trees rebuilt: $rebuilt_sinks sinks, $removed_buffers tree builder buffers replaced by $added_buffers"
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_wire_length

# Give far flops of a leaf a buffer beside them
# A leaf can hold a flop that placement put far from the rest of its bank or
# cluster. In run 19's first tree one such flop, 460 um from its leaf, saw
# 0.41 ns of clock slew at the slow corner. Flops more than 250 um from
# their leaf get a buffer beside them, shared by far flops within 60 um of
# each other. The leaf then drives buffers and flops, and the next step
# splits it, so near and far flops keep the same number of levels.
set far_limit [expr {250 * $dbu}]
set far_share [expr {60 * $dbu}]
set far_flops 0
set far_buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm X] getNet]
    if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
        continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set far {}
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal] || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > $far_limit} {
            lappend far [list $iterm $x $y]
        }
    }
    set groups {}
    foreach item $far {
        lassign $item iterm x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index] group_x group_y members
            if {[llength $members] < 8 && abs($x - $group_x) + abs($y - $group_y) <= $far_share} {
                lset groups $index 2 [concat $members [list $iterm]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $x $y [list $iterm]]
        }
    }
    set index 0
    foreach group $groups {
        lassign $group x y members
        set name [$inst getName]_far_$index
        set buffer [add_buffer $block $name [middle $members] $leaf ${name}_net sg13g2_buf_8]
        set far_net [[$buffer findITerm X] getNet]
        foreach iterm $members {
            $iterm disconnect
            $iterm connect $far_net
        }
        incr far_flops [llength $members]
        incr far_buffers
        incr index
    }
}
puts "$far_flops far flops moved to $far_buffers buffers beside them"

# Give the flops on mixed tree nets a leaf of their own
# A tree buffer that drives both buffers and flops clocks those flops a level
# early, 0.4 ns before the rest of the front-end tree, and the step below
# finds no leaf to delay there.
set mixed {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} {
        continue
    }
    set flops {}
    set buffers 0
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdf* $master]} {
            lappend flops $iterm
        } elseif {[string match sg13g2_buf_* $master]} {
            incr buffers
        }
    }
    if {$buffers > 0 && [llength $flops] > 0} {
        lappend mixed $inst $flops
    }
}
foreach {inst flops} $mixed {
    set name [$inst getName]_split
    set leaf [[[add_buffer $block $name [middle $flops] [[$inst findITerm X] getNet] ${name}_net] findITerm X] getNet]
    foreach iterm $flops {
        $iterm disconnect
        $iterm connect $leaf
    }
}
puts "[expr {[llength $mixed] / 2}] mixed tree nets split"

# Delay the early leaves of each tree
# Around the macro columns the tree builder keeps its branch points in the
# spine, so the leaves near them end up to 0.2 ns before the tree's mean and
# those out in the logic band up to 0.4 ns after it. A leaf more than 0.1 ns
# before its target gets buffers ahead of it, at about 0.14 ns each. The
# target is the tree's mean, or 0.35 ns before its latest leaf where the tree
# spreads wider, as the front-end tree does across its far leaves. The late
# leaves are left alone, because a move up their path only lengthens the wire.
set leaf_spread 0.35
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set out [[$inst findITerm X] getNet]
    if {$out eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$out getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                set sinks {}
                break
            }
            lappend sinks [get_pins [pin_name $iterm]]
        }
    }
    if {[llength $sinks] > 0} {
        dict lappend leaves [clock_root [$inst findITerm A]] [list $inst [lindex [clock_arrival $sinks] 0] [llength $sinks]]
    }
}
set delayed 0
set leaf_targets {}
dict for {root tree} $leaves {
    set sum 0.0
    set count 0
    set latest 0.0
    foreach leaf $tree {
        set sum [expr {$sum + [lindex $leaf 1] * [lindex $leaf 2]}]
        incr count [lindex $leaf 2]
        set latest [expr {max($latest, [lindex $leaf 1])}]
    }
    set target [expr {max($sum / $count, $latest - $::leaf_spread)}]
    dict set leaf_targets $root $target
    puts [format "%s: %d leaves, mean %.3f ns, latest %.3f ns, target %.3f ns" $root [llength $tree] [expr {$sum / $count}] $latest $target]
    foreach leaf $tree {
        lassign $leaf inst arrival
        if {$arrival < $target - 0.1} {
            add_delay $block $inst [expr {int(round(($target - $arrival) / $::stage_delay))}]
            incr delayed
        }
    }
}
estimate_parasitics -placement
puts "$delayed early leaves delayed"

# Give the far leaves of the front-end tree a branch of their own
# The front-end flops spread from the fe pads up the spine to the north band.
# The tree builder reaches the far ones through its own levels, and once
# routed they ended 0.66 ns after the tree's earliest leaves (run 10), which
# set the core clock's skew in shift mode. Leaves that still end more than
# 0.15 ns after their target move to a branch from the mux output, built like
# the channel branches, and the branch is delayed to the target if it ends
# early.
set fe_mux [$block findInst u_core/u_fe_clk_mux/u_cell]
set fe_root_net [[$fe_mux findITerm X] getNet]
set far_groups {}
set far_pins {}
set far_before {}
set fe_target [dict get $leaf_targets [$fe_mux getName]]
foreach leaf [dict get $leaves [$fe_mux getName]] {
    lassign $leaf inst arrival
    if {$arrival <= $fe_target + 0.15} {
        continue
    }
    set group {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend group $iterm
        }
    }
    lappend far_groups $group
    lappend far_before $arrival
}
if {[llength $far_groups] > 0} {
    foreach group $far_groups {
        foreach iterm $group {
            $iterm disconnect
            lappend far_pins $iterm
        }
    }
    set far_driver [hang_branch $block fe_far $fe_root_net [$fe_mux getLocation] $far_groups]
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $clock_wire_length
    estimate_parasitics -placement
    set far_pin_names [lmap iterm $far_pins {get_pins [pin_name $iterm]}]
    set far_arrival [lindex [clock_arrival $far_pin_names] 0]
    set stages [expr {int(round(($fe_target - $far_arrival) / $stage_delay))}]
    if {$stages > 0} {
        add_delay $block $far_driver $stages
        estimate_parasitics -placement
    }
    puts [format "Front-end tree: %d far leaves (%d flops) from %.3f to %.3f ns moved to a branch of their own, which ends at %.3f ns against %.3f ns after %d delay stages" \
        [llength $far_groups] [llength $far_pins] [tcl::mathfunc::min {*}$far_before] [tcl::mathfunc::max {*}$far_before] \
        [lindex [clock_arrival $far_pin_names] 0] $fe_target [expr {max(0, $stages)}]]
}
lassign [clock_arrival $core_pins] flop_mean flop_low flop_high
puts [format "Core flops: mean %.3f ns, %.3f to %.3f ns" $flop_mean $flop_low $flop_high]

# Put each gate on the root of its register tree
# The weak gate cell cannot drive the wire to a large tree's first buffers, so
# a strong buffer also takes a unit gate's output.
foreach gate $gates {
    set gated [dict get $gated_nets $gate]
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
            $gate setLocation {*}[[$iterm getInst] getLocation]
        }
    }
    if {$gate ni $unit_gates} {
        continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] [$gated getName]_drive]
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set gate_out [odb::dbNet_create $block [$gated getName]_gate]
    $gate_out setSigType CLOCK
    [$gate findITerm GCLK] disconnect
    [$gate findITerm GCLK] connect $gate_out
    [$buffer findITerm A] connect $gate_out
    [$buffer findITerm X] connect $gated
}

# Move each unit gate that clocks other unit gates to where the trees part
# Their routes from the clock root part at the median of the root, the gate
# and the middle of the inner unit gates. A gate left at its own tree's root
# sends the inner gates' clock back across the band, and in release 1.0 the
# tracker's nested branch then ended almost 1 ns after the free flops.
set root_location [[[$root_net getFirstOutput] getInst] getLocation]
foreach gate $unit_gates {
    set inner {}
    foreach other [inner_gates $gate $gate_parents $gated_nets] {
        if {$other in $unit_gates} {
            lappend inner [$other findITerm CLK]
        }
    }
    if {[llength $inner] == 0} {
        continue
    }
    set point {}
    foreach axis {0 1} {
        set values [list [lindex $root_location $axis] [lindex [$gate getLocation] $axis] [lindex [middle $inner] $axis]]
        lappend point [lindex [lsort -integer $values] 1]
    }
    $gate setLocation {*}$point
    [$block findInst [[dict get $gated_nets $gate] getName]_drive] setLocation {*}$point
    puts "[$gate getName] moved to [expr {[lindex $point 0] / $dbu}] [expr {[lindex $point 1] / $dbu}] um"
}

# Hang every branch at the root
# Each branch is judged by the mean arrival of its pins. The SRAM pins aim
# 1.0 ns ahead of the flops, because the macro samples its inputs about 1.0 ns
# after A_CLK at the slow corner. A nested gate hangs right after its parent
# gate's drive buffer.
set branches {}

# Give each SRAM a branch of its own
# One leaf for a column of five macros left 0.55 ns of clock slew at the
# farthest pin, over the macro's limit, and 0.12 ns more sampling delay there.
# The branches of each macro column share a buffer at the root, and the two
# column buffers share one more, which keeps the ten drivers within the
# fanout limit of 8 and off the clock pad's output.
set sram_net [[[add_buffer $block sram_clk_root $root_location $root_net sram_clk] findITerm X] getNet]
set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
foreach column {west east} {
    set column_net($column) [[[add_buffer $block sram_clk_${column}_root $root_location $sram_net sram_clk_$column] findITerm X] getNet]
}
foreach iterm $sram_pins {
    set name sram_clk_[file tail [file dirname [[$iterm getInst] getName]]]
    set column [expr {[lindex [[$iterm getInst] getLocation] 0] < $core_middle ? "west" : "east"}]
    set driver [hang_branch $block $name $column_net($column) $root_location [list [list $iterm]]]
    dict set branches $name [list $driver [list [get_pins [pin_name $iterm]]] -1.0]
}

# The capture branches share one buffer at the root, so that the pad drives
# at most 8 branch drivers and the tree needs no level of root buffers, which
# added 0.17 ns to every clock pin in run 19's first tree.
set capture_net [[[add_buffer $block capture_clk_root $root_location $root_net capture_clk] findITerm X] getNet]
dict for {channel pins} $capture_pins {
    set ordered [lsort -command {apply {{a b} {
        expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}
    }}} $pins]
    set groups {}
    for {set first 0} {$first < [llength $ordered]} {incr first 8} {
        lappend groups [lrange $ordered $first [expr {$first + 7}]]
    }
    set name [file tail $channel]_capture
    set driver [hang_branch $block $name $capture_net $root_location $groups]
    dict set branches $name [list $driver [lmap iterm $pins {get_pins [pin_name $iterm]}] 0.0]
}

# A mux's branch is judged by every flop below the mux, the banks behind its
# gates too. Run 18 judged it by the free flops alone, and the front-end banks
# then ended 1.2 ns after the core flops in shift mode.
set mux_nets {}
foreach branch {fe spi} iterm $mux_pins {
    set driver [hang_branch $block ${branch}_test_clk $root_net $root_location [list [list $iterm]]]
    set mux [$iterm getInst]
    set mux_net [[$mux findITerm X] getNet]
    lappend mux_nets $mux_net
    set pins [dict get $flop_roots [$mux getName]]
    foreach gate $gates {
        if {[dict get $gate_parents $gate] eq $mux_net} {
            lappend pins {*}[flops_below $gate $flop_roots $gate_parents $gated_nets]
        }
    }
    dict set branches ${branch}_test_clk [list $driver $pins 0.0]
}

# Hang each unit gate on a branch of its own
# The branch starts at the driver of the gate's parent net, the pad's output
# or the parent gate's drive buffer, so a nested branch hangs right after it.
# Outer gates come first, so that a nested branch can name its parent's. A
# branch is judged by the flops right below its gate, or by all flops below
# where the gate clocks only other gates.
set gate_branches {}
set gate_branch {}
set nested {}
set parents [list $root_net]
for {set index 0} {$index < [llength $parents]} {incr index} {
    set parent [lindex $parents $index]
    foreach gate $unit_gates {
        if {[dict get $gate_parents $gate] ne $parent} {
            continue
        }
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        set name [[dict get $gated_nets $gate] getName]_tap
        set location [[[$parent getFirstOutput] getInst] getLocation]
        set driver [hang_branch $block $name $parent $location [list [list $clock_pin]]]
        set flops {}
        if {[dict exists $flop_roots [$gate getName]]} {
            set flops [dict get $flop_roots [$gate getName]]
        } else {
            set flops [flops_below $gate $flop_roots $gate_parents $gated_nets]
        }
        dict set branches $name [list $driver $flops 0.0]
        dict set gate_branch $gate $name
        lappend gate_branches $name
        lappend parents [dict get $gated_nets $gate]
        if {$parent ne $root_net} {
            dict for {outer net} $gated_nets {
                if {$net eq $parent} {
                    dict set nested $name [dict get $gate_branch $outer]
                }
            }
        }
    }
}

# Balance the bank gates against the flops beside them
# A bank gate hangs on the tree that the tree builder made from its parent's
# net, with the gates on one subtree and the flops on another. Within each
# such net each gate is first hung higher up the tree, then the banks are
# delayed to the flops beside them (or to the latest bank), at the gate's
# clock pin. Then whichever subtree ends earlier, the gates' or the flops',
# gets delay stages at its top, so that the banked flops end with the
# others. The steps are taken outer nets first.
proc subtree_sinks {iterm} {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    set sinks {}
    foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[subtree_sinks $load]
        }
    }
    return $sinks
}

# List the topmost subtrees that hold only bank gates or only other sinks
proc pure_tops {iterm banks} {
    set kinds {}
    foreach sink [subtree_sinks $iterm] {
        dict set kinds [expr {$sink in $banks ? "gate" : "flop"}] 1
    }
    if {[dict size $kinds] == 1} {
        return [list [list $iterm [dict keys $kinds]]]
    }
    set tops {}
    foreach load [[[[$iterm getInst] findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend tops {*}[pure_tops $load $banks]
        }
    }
    return $tops
}
set branch_drivers [lmap branch [dict values $branches] {[lindex $branch 0] getName}]
lappend branch_drivers sram_clk_root capture_clk_root
set bank_delays 0
if {[llength $bank_gates] > 0} {
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $clock_wire_length
}
# The clock muxes' nets count as parents too: the front-end tree holds nine
# bank gates and only 34 free flops.
foreach parent [concat $parents $mux_nets] {
    set banks {}
    foreach gate $bank_gates {
        if {[dict get $gate_parents $gate] eq $parent} {
            lappend banks $gate
        }
    }
    if {[llength $banks] == 0} {
        continue
    }

    # Hang each bank gate higher up its parent's tree
    # The gate and the buffer beside it put a bank about 0.45 ns after the
    # flops beside it on the same tree. Run 18 delayed those flops instead,
    # and with measured stages that put the tracker's tree, and with it the
    # whole core tree, 0.45 ns later. Each gate's clock pin now moves up
    # through the tree builder's buffers, one level at a time, while its bank
    # would still end no more than 0.05 ns before the flops beside it and the
    # net above has room under the fanout limit. A full net is passed over
    # for a higher one with room.
    estimate_parasitics -placement
    set owner [clock_root [[lindex $banks 0] findITerm CLK]]
    set beside_mean ""
    if {[dict exists $flop_roots $owner]} {
        set beside_mean [lindex [clock_arrival [dict get $flop_roots $owner]] 0]
    }
    set hoists 0
    array unset hoist_loads
    if {$beside_mean ne ""} {
        set plans {}
        foreach gate $banks {
            if {![dict exists $flop_roots [$gate getName]]} {
                continue
            }
            set clock_pin [$gate findITerm CLK]
            set latency [expr {[lindex [clock_arrival [dict get $flop_roots [$gate getName]]] 0]
                - [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise]}]
            set net [$clock_pin getNet]
            set levels 0
            set hoist_net ""
            while {$net ne $parent} {
                set driver [[$net getFirstOutput] getInst]
                if {![string match sg13g2_buf_* [[$driver getMaster] getName]]
                    || [$driver getName] in $branch_drivers} {
                    break
                }
                set input [$driver findITerm A]
                set above [$input getNet]
                if {$above eq $parent} {
                    break
                }
                if {![info exists hoist_loads($above)]} {
                    set hoist_loads($above) 0
                    foreach iterm [$above getITerms] {
                        if {[$iterm isInputSignal]} {
                            incr hoist_loads($above)
                        }
                    }
                }
                set arrival [get_property [get_pins [pin_name $input]] arrival_max_rise]
                if {$arrival + $latency < $beside_mean - 0.05} {
                    break
                }
                set net $above
                incr levels
                if {$hoist_loads($above) < 8} {
                    set hoist_net $above
                    set hoist_levels $levels
                }
            }
            if {$hoist_net ne ""} {
                incr hoist_loads($hoist_net)
                lappend plans $clock_pin $hoist_net
                incr hoists $hoist_levels
            }
        }
        foreach {clock_pin net} $plans {
            $clock_pin disconnect
            $clock_pin connect $net
        }
        puts [format "%s: %d of %d bank gates moved up %d tree levels in all" \
            [$parent getName] [expr {[llength $plans] / 2}] [llength $banks] $hoists]
    }

    # Delay the early banks to the flops beside them, or to the latest bank
    # where no flops stand beside them
    foreach round {1 2} {
        estimate_parasitics -placement
        set bank_arrivals {}
        foreach gate $banks {
            if {[dict exists $flop_roots [$gate getName]]} {
                dict set bank_arrivals $gate [lindex [clock_arrival [dict get $flop_roots [$gate getName]]] 0]
            }
        }
        if {[dict size $bank_arrivals] == 0} {
            break
        }
        set latest [expr {$beside_mean ne "" ? $beside_mean : [tcl::mathfunc::max {*}[dict values $bank_arrivals]]}]
        dict for {gate arrival} $bank_arrivals {
            set count [expr {int(round(($latest - $arrival) / $stage_delay))}]
            if {$latest - $arrival > 0.1 && $count > 0} {
                add_delay $block $gate $count CLK
                incr bank_delays $count
            }
        }
    }

    # Compare the banked flops with the flops beside them
    estimate_parasitics -placement
    set banked {}
    foreach gate $banks {
        if {[dict exists $flop_roots [$gate getName]]} {
            lappend banked {*}[dict get $flop_roots [$gate getName]]
        }
    }
    set owner [clock_root [[lindex $banks 0] findITerm CLK]]
    set direct [expr {[dict exists $flop_roots $owner] ? [dict get $flop_roots $owner] : {}}]
    if {[llength $banked] == 0 || [llength $direct] == 0} {
        puts "[$parent getName]: [llength $banks] banks, [llength $banked] flops behind them and [llength $direct] beside them"
        continue
    }
    set bank_mean [lindex [clock_arrival $banked] 0]
    set direct_mean [lindex [clock_arrival $direct] 0]
    set early [expr {$bank_mean < $direct_mean ? "gate" : "flop"}]
    set count [expr {int(round(abs($bank_mean - $direct_mean) / $stage_delay))}]
    set tops {}
    foreach iterm [$parent getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $branch_drivers} {
            continue
        }
        foreach top [pure_tops $iterm $banks] {
            if {[lindex $top 1] eq $early} {
                lappend tops [lindex $top 0]
            }
        }
    }
    if {abs($bank_mean - $direct_mean) > 0.1 && $count > 0} {
        foreach iterm $tops {
            add_delay $block [$iterm getInst] $count [[$iterm getMTerm] getName]
            incr bank_delays $count
        }
    }
    puts [format "%s: %d banks at %.3f ns, flops beside them at %.3f ns, %d %s subtrees delayed by %d stages" \
        [$parent getName] [llength $banks] $bank_mean $direct_mean [llength $tops] $early $count]

    # Delay the banks left early by that step
    # Once the flops beside them are delayed, the banks that ended with those
    # flops are early again: in run 19's first tree they set the skew.
    if {$early eq "flop" && $count > 0} {
        estimate_parasitics -placement
        set direct_mean [lindex [clock_arrival $direct] 0]
        set late_banks 0
        foreach gate $banks {
            if {![dict exists $flop_roots [$gate getName]]} {
                continue
            }
            set arrival [lindex [clock_arrival [dict get $flop_roots [$gate getName]]] 0]
            set stages [expr {int(round(($direct_mean - $arrival) / $stage_delay))}]
            if {$direct_mean - $arrival > 0.1 && $stages > 0} {
                add_delay $block $gate $stages CLK
                incr bank_delays $stages
                incr late_banks
            }
        }
        puts [format "%s: %d early banks delayed to the flops beside them at %.3f ns" [$parent getName] $late_banks $direct_mean]
    }
}
puts "$bank_delays delay stages for the bank gates"
if {$bank_delays > 0} {
    estimate_parasitics -placement
    set flop_mean [lindex [clock_arrival $core_pins] 0]
}

# Measure every branch
# The muxes are measured in shift mode, where they pass core_clk. The tree is
# legalized first, so that each delay chain is measured with the wires
# between its stages.
set_case_analysis 1 [get_ports test_mode]
proc measure_branches {branches} {
    detailed_placement
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length $::clock_wire_length
    estimate_parasitics -placement
    set arrivals {}
    dict for {name branch} $branches {
        dict set arrivals $name [lindex [clock_arrival [lindex $branch 1]] 0]
    }
    return $arrivals
}
# Delay every branch to the latest gated branch
# A gated branch carries a gate and a drive buffer more than the free tree and
# ends 0.7 to 1.0 ns after the free flops even from the root, so the free tree
# and the other branches are delayed instead. Each stage is a buffer at the
# branch driver's input. A nested gate's branch also moves with its parent's,
# and gets only the stages that its parent's leave to add. The free tree gets
# its own driver first, and the branches are measured after that: measured
# before it, with the whole free tree on the pad's output, every branch ended
# about 0.3 ns later, and that target left three stages on the latest gated
# branch.
set free_driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] free_clk_root]
$free_driver setLocation {*}$root_location
$free_driver setPlacementStatus PLACED
set free_net [odb::dbNet_create $block free_clk]
$free_net setSigType CLOCK
set branch_drivers [lmap branch [dict values $branches] {[lindex $branch 0] getName}]
lappend branch_drivers sram_clk_root capture_clk_root
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $branch_drivers} {
        $iterm disconnect
        $iterm connect $free_net
    }
}
[$free_driver findITerm A] connect $root_net
[$free_driver findITerm X] connect $free_net
dict set branches free_clk [list $free_driver $core_pins 0.0]
set arrivals [measure_branches $branches]
dict for {name arrival} $arrivals {
    puts [format "%s: %.3f ns from the root" $name $arrival]
}
set target [dict get $arrivals free_clk]
foreach name $gate_branches {
    set target [expr {max($target, [dict get $arrivals $name])}]
}
for {set round 0} {$round < 3} {incr round} {
    set added {}
    set shifts {}
    dict for {name branch} $branches {
        lassign $branch driver pins offset
        set count [expr {int(floor(($target + $offset - [dict get $arrivals $name]) / $stage_delay + 0.3))}]
        set above [expr {[dict exists $nested $name] ? [dict get $shifts [dict get $nested $name]] : 0}]
        dict set shifts $name [expr {max($count, $above)}]
        dict set added $name [expr {[dict get $shifts $name] - $above}]
    }
    dict for {name count} $added {
        add_delay $block [lindex [dict get $branches $name] 0] $count
    }
    set arrivals [measure_branches $branches]
}
dict for {name branch} $branches {
    lassign $branch driver pins offset
    puts [format "%s: arrival %.3f ns against %.3f ns" $name [dict get $arrivals $name] [expr {$target + $offset}]]
}
set flop_mean [dict get $arrivals free_clk]
unset_case_analysis [get_ports test_mode]

# Split the root within the fanout limit
# The clock pad's output feeds every branch driver, 12 in run 10, and the kit's
# fanout limit of 8 binds clock nets too. Its loads are shared among buffers at
# the root, a level at a time, so every branch gains the same stages and the
# balance holds.
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}
set load_count [llength $loads]
set levels 0
while {[llength $loads] > 8} {
    set split_count [expr {([llength $loads] + 7) / 8}]
    set per_split [expr {([llength $loads] + $split_count - 1) / $split_count}]
    set prefix core_clk_split_[expr {$levels ? "${levels}_" : ""}]
    set split_inputs {}
    for {set split 0} {$split < $split_count} {incr split} {
        set split_net [odb::dbNet_create $block $prefix$split]
        $split_net setSigType CLOCK
        foreach iterm [lrange $loads [expr {$split * $per_split}] [expr {($split + 1) * $per_split - 1}]] {
            $iterm disconnect
            $iterm connect $split_net
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] $prefix${split}_root]
        $buffer setLocation {*}$root_location
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $root_net
        [$buffer findITerm X] connect $split_net
        lappend split_inputs [$buffer findITerm A]
    }
    set loads $split_inputs
    incr levels
}
puts "$load_count loads of the clock pad shared in $levels levels of root buffers"

# Remove tree buffers left without loads
# Sinks moved to taps of their own can leave a buffer of the old tree idle,
# together with the repeaters on its wires.
set removed 1
set idle 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            continue
        }
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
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

# Keep the double spacing off the gated trees
# The tree builder gives each net that it buffers a non-default rule of double
# spacing. Release 1.0 had 33 such nets; with 135 gates run 18 had 318, which
# crowded the spine and left the router with markers it could not clear. The
# gated trees keep the default rule, and the trees from the pads and muxes
# keep theirs.
set cleared 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [string match *gclk* [$net getName]]} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
set kept 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        incr kept
    }
}
puts "$cleared gated tree nets set to the default rule, $kept clock nets keep double spacing"

# Stop on a net named like an instance
# A SPEF node "name:N" of such a net reads as a pin of the instance, so the
# reader drops it. Run 19's first routed tree lost the parasitics of over
# 272 bank tree nets that way.
set clashes 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        puts "Net [$net getName] has the name of an instance"
        incr clashes
    }
}
if {$clashes > 0} {
    error "$clashes nets have the names of instances"
}

write_db $::env(FLOW_DIR)/8_cts.odb

# Report the tree and timing
estimate_parasitics -placement
lassign [clock_arrival $core_pins] flop_mean flop_low flop_high
set sram_mean [lindex [clock_arrival [lmap iterm $sram_pins {get_pins [pin_name $iterm]}]] 0]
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
