# Clock balance on extracted wires

# Find a clock cell's clock input
proc clock_input {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
        return [$inst findITerm CLK]
    }
    if {[string match sg13g2_buf_* $master]} {
        return [$inst findITerm A]
    }
    return NULL
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

set clock_derate 1.05

# Insertion limit of the requirements and the margin that the balance keeps
set clock_insertion_limit 3.5
set clock_insertion_margin 0.10

# Most flops that take stages of their own in one balance round
set clock_sink_stage_limit 64

# Buffers that a lift leaves without loads
# They are removed by the caller once the incremental global route has ended,
# since run 27's ECO crashed (signal 11) in the global route that followed a
# balance round which had removed 40 buffers while it was open.
set dead_feeders {}
set stage_serial 0
proc nominal_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[get_property $pin arrival_max_rise] / $::clock_derate}]
}

# Give a core_clk sink's clock pin, or NULL for a cell that is no sink
# Scan flops, the scan lockup latches (sg13g2_dllrq, clocked on GATE_N) and
# the SRAMs are sinks, as in the clock report. The latches were left out
# until run 29, whose first balance round put lockup latch scan_lockup_0_33
# 0.074 ns behind every flop, the latest sink of shift mode.
proc sink_pin {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_dllrq* $master]} {
        set iterm [$inst findITerm GATE_N]
    } elseif {[string match RM_IHPSG13* $master]} {
        set iterm [$inst findITerm A_CLK]
    } else {
        return NULL
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return NULL
    }
    return $iterm
}

# Count an SRAM at its clock pin plus its sampling delay at slow
source $::env(PROJECT_DIR)/flow/sram_sampling.tcl
set sram_tables {}
proc sram_counted {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {![dict exists $::sram_tables $master]} {
        dict set ::sram_tables $master [sampling_table $master slow]
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sampling [interpolate [dict get $::sram_tables $master] [get_property $pin slew_max_rise]]
    return [expr {[nominal_arrival $iterm] + $sampling}]
}

# Find the common path of every core_clk sink in shift mode
# The walk passes a scan clock mux on its A1 input, which carries core_clk
# in shift mode. The deepest clock cell output that every flop, lockup latch
# and SRAM clock pin lies below ends the common path, and its arrival gives
# the smallest common-path credit of any two sinks.
proc upward_outputs {net} {
    if {[dict exists $::upward $net]} {
        return [dict get $::upward $net]
    }
    set driver [$net getFirstOutput]
    set outputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq "NULL" && [string match sg13g2_mux2_* [[$inst getMaster] getName]]} {
            set input [$inst findITerm A1]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            set outputs [upward_outputs [$input getNet]]
        }
        lappend outputs $driver
    }
    dict set ::upward $net $outputs
    return $outputs
}

proc common_arrival {block} {
    set ::upward {}
    set common {}
    set first 1
    foreach inst [$block getInsts] {
        set iterm [sink_pin $inst]
        if {$iterm eq "NULL"} {
            continue
        }
        set outputs [upward_outputs [$iterm getNet]]
        if {$first} {
            set common $outputs
            set first 0
            continue
        }
        set length 0
        foreach a $common b $outputs {
            if {$a eq "" || $b eq "" || $a ne $b} {
                break
            }
            incr length
        }
        set common [lrange $common 0 [expr {$length - 1}]]
    }
    if {$common eq ""} {
        error "clock balance: the core_clk sinks share no clock cell"
    }
    set last [lindex $common end]
    set arrival [nominal_arrival $last]
    puts [format "Clock balance: common path ends at %s/%s, %.3f ns nominal, credit %.3f ns" \
        [[$last getInst] getName] [[$last getMTerm] getName] $arrival [expr {0.10 * $arrival}]]
    return $arrival
}

# Give the latest nominal arrival that keeps the derated skew
# A sink at nominal arrival A is taken at 1.05 A late and 0.95 A early, and
# two sinks share at least the common path, whose credit is 0.1 times its
# arrival.
proc derated_ceiling {earliest common skew} {
    return [expr {($skew + 0.95 * $earliest + 0.10 * $common) / 1.05}]
}

proc derated_floor {latest common skew} {
    return [expr {(1.05 * $latest - 0.10 * $common - $skew) / 0.95}]
}

# Delay the capture clock of the last failing endpoints
# Each flop that ends within half the setup margin after the repair, and so
# may miss after the final stage's reroutes, takes delay stages in
# front of its leaf, or in front of its own clock pin where another flop on
# the leaf cannot afford one. A flop affords a stage while its launched paths
# keep the setup margin, its captured paths keep their hold slack and its
# clock stays within the skew band.
proc flop_slack {inst pin kind} {
    return [get_property [get_pins "[$inst getName]/$pin"] slack_$kind]
}

proc skew_affordable {flops count} {
    set stage_slow [expr {$count * $::env(ECO_CLOCK_STAGE) * 1.05}]
    set stage_fast [expr {$count * $::env(ECO_CLOCK_STAGE_FAST)}]
    foreach flop $flops {
        if {[flop_slack $flop Q max] < $stage_slow + $::env(ECO_SETUP_MARGIN)
            || [flop_slack $flop D min] < $stage_fast + 0.02
            || [nominal_arrival [$flop findITerm CLK]] + $count * $::env(ECO_CLOCK_STAGE) > $::skew_ceiling} {
            return 0
        }
    }
    return 1
}

proc add_stages {block inst count} {
    set master [[ord::get_db] findMaster $::env(ECO_CLOCK_STAGE_CELL)]
    for {set index 0} {$index < $count} {incr index} {
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set location [$inst getLocation]
        if {$input eq "NULL"} {
            # Put an SRAM's stage beside its clock pin, outside the macro
            set input [$inst findITerm A_CLK]
            set pin [$input getBBox]
            set macro [$inst getBBox]
            if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
                set location [list [$pin xMin] [expr {[$macro yMin] - 10000}]]
            } else {
                set location [list [$pin xMin] [expr {[$macro yMax] + 5000}]]
            }
        }
        set name [$inst getName]_eco_delay_$::stage_serial
        incr ::stage_serial
        set stage [odb::dbInst_create $block $master $name]
        $stage setLocation {*}$location
        $stage setPlacementStatus PLACED
        set link [odb::dbNet_create $block ${name}_clk]
        $link setSigType CLOCK
        set upstream [$input getNet]
        $input disconnect
        [$stage findITerm A] connect $upstream
        [$stage findITerm X] connect $link
        $input connect $link
    }
}

proc skew_endpoints {block} {
    # Measure the earliest sink in shift mode
    # Every flop is on core_clk there, so the band's lower end is taken from
    # the extracted chip rather than from the balance's prediction, which put
    # it 0.022 ns too high on run 22's routed database.
    set_case_analysis 1 [get_ports test_mode]
    set earliest {}
    foreach inst [$block getInsts] {
        set iterm [sink_pin $inst]
        if {$iterm eq "NULL"} {
            continue
        }
        if {[string match RM_IHPSG13* [[$inst getMaster] getName]]} {
            lappend earliest [sram_counted $iterm]
        } else {
            lappend earliest [nominal_arrival $iterm]
        }
    }
    set common [common_arrival $block]
    set ::skew_ceiling [derated_ceiling [tcl::mathfunc::min {*}$earliest] $common [expr {$::env(ECO_CLOCK_SKEW) + 0.05}]]
    puts [format "Clock skew: earliest flop at %.3f ns in shift mode, stages end by %.3f ns" \
        [tcl::mathfunc::min {*}$earliest] $::skew_ceiling]

    set_case_analysis 0 [get_ports test_mode]
    set failing {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$inst findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set slack [flop_slack $inst D max]
        if {$slack < $::env(ECO_SETUP_MARGIN) / 2} {
            lappend failing [list $slack $inst]
        }
    }
    set moved 0
    set done {}
    foreach entry [lsort -real -index 0 $failing] {
        set flop [lindex $entry 1]
        set slack [flop_slack $flop D max]
        if {[dict exists $done [$flop getName]] || $slack >= $::env(ECO_SETUP_MARGIN) / 2} {
            continue
        }
        set leaf [[[$flop findITerm CLK] getNet] getFirstOutput]
        if {$leaf eq "NULL" || [clock_input [$leaf getInst]] eq "NULL"} {
            continue
        }
        set leaf [$leaf getInst]
        set output [$leaf findITerm X]
        if {$output eq "NULL"} {
            set output [$leaf findITerm GCLK]
        }
        set flops {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set sink [$iterm getInst]
                if {![string match sg13g2_sdf* [[$sink getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                    set flops {}
                    break
                }
                lappend flops $sink
            }
        }

        # Add one stage at a time until the endpoint has half the margin
        # A new stage's net has no wires yet, but it is a few microns long,
        # so the timer's figure for it holds once routed (+0.011 ns before and
        # +0.029 ns after routing in run 21's trial).
        if {[llength $flops] > 0 && [skew_affordable $flops 1]} {
            set target $leaf
        } elseif {[skew_affordable [list $flop] 1]} {
            set target $flop
            set flops [list $flop]
        } else {
            puts [format "Clock skew: %s at %.3f ns cannot take a stage" [$flop getName] $slack]
            continue
        }
        set count 0
        while {$count < $::env(ECO_CLOCK_SKEW_STAGES)} {
            add_stages $block $target 1
            incr count
            set now [flop_slack $flop D max]
            if {$now >= $::env(ECO_SETUP_MARGIN) / 2 || ![skew_affordable $flops 1]} {
                break
            }
        }
        foreach sink $flops {
            dict set done [$sink getName] 1
        }
        incr moved
        puts [format "Clock skew: %s gets %d stages for %s, %.3f to %.3f ns, %d flops" \
            [$target getName] $count [$flop getName] $slack $now [llength $flops]]
    }
    unset_case_analysis [get_ports test_mode]
    puts "Clock skew: [llength $failing] flops within half the margin, $moved moved"
}

# Keep the cells above a scan clock mux in place
proc mark_fixed {mux} {
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        while {[$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            set input [clock_input $driver]
            if {$input eq "NULL"} {
                break
            }
            dict set ::fixed_nodes [$driver getName] 1
            set net [$input getNet]
        }
    }
}

# Balance the tree
proc balance_tree {block {skip_below 0.0}} {
    # Walk each core_clk sink up to the pad or its scan clock mux
    # The sinks are measured in shift mode, where the muxes pass core_clk to
    # the front-end and SPI flops, so that those count too (run 22's earliest
    # shift sink sat below the front-end mux). The cells above each mux and
    # above each SRAM stay in place, so that the global-route stage's balance
    # of the muxed branches and the SRAMs' offsets are kept. A change below a
    # mux moves fe_clk or spi_sck by as much in func mode. Their periods of 122
    # and 80 ns absorb that, and the repair takes their hold with the core's.
    set_case_analysis 1 [get_ports test_mode]
    set sink_arrivals {}
    set sink_chains {}
    set sram_sinks {}
    set ::fixed_nodes {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set iterm [sink_pin $inst]
        if {$iterm eq "NULL"} {
            continue
        }
        set chain {}
        set net [$iterm getNet]
        while {[$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            set input [clock_input $driver]
            if {$input eq "NULL"} {
                set driver_master [[$driver getMaster] getName]
                if {[string match sg13g2_mux2_* $driver_master]} {
                    mark_fixed $driver
                } elseif {![$driver isPad]} {
                    error "clock balance: [$driver getName] ($driver_master) drives a clock net and is no buffer, gate, mux or pad"
                }
                break
            }
            lappend chain [$driver getName]
            set net [$input getNet]
        }
        if {[string match RM_IHPSG13* $master]} {
            foreach node $chain {
                dict set ::fixed_nodes $node 1
            }
            dict set sram_sinks $iterm 1
            dict set sink_arrivals $iterm [sram_counted $iterm]
            dict set sink_chains $iterm [linsert $chain 0 [$inst getName]]
            continue
        }
        dict set sink_arrivals $iterm [nominal_arrival $iterm]
        dict set sink_chains $iterm $chain
    }
    set arrivals [dict values $sink_arrivals]
    set core_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set core_min [tcl::mathfunc::min {*}$arrivals]
    set core_max [tcl::mathfunc::max {*}$arrivals]
    set common [common_arrival $block]
    puts [format "Clock balance: %d core_clk sinks in shift mode from %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, derated %.3f ns" \
        [llength $arrivals] $core_min $core_max $core_mean [expr {$core_max - $core_min}] \
        [expr {1.05 * $core_max - 0.95 * $core_min - 0.10 * $common}]]
    if {1.05 * $core_max - 0.95 * $core_min - 0.10 * $common <= $skip_below} {
        unset_case_analysis [get_ports test_mode]
        puts [format "Clock balance: derated skew within %.3f ns, tree left as it is" $skip_below]
        return 0
    }

    # Lift the late sinks by one level
    # A sink far from its leaf hangs on repeaters and a buffer of its own, which
    # can put it 0.45 ns behind the mean (run 20). The top of that single-load
    # chain moves to the input net of the buffer that feeds it, and the buffer is
    # removed once it drives nothing. A net takes no more lifted sinks than the
    # kit's fanout limit of 8 leaves room for, since run 22 lifted seven flops
    # of one leaf onto a net of five loads.
    set late_limit [expr {$core_mean + $::env(ECO_CLOCK_LATE)}]
    set reach [expr {$::env(ECO_CLOCK_LIFT_REACH) * 1000}]
    set lifted {}
    set net_loads {}
    set predicted $sink_arrivals
    dict for {iterm arrival} $sink_arrivals {
        if {$arrival <= $late_limit || [dict exists $sram_sinks $iterm]} {
            continue
        }
        set heads [list $iterm]
        set chain [dict get $sink_chains $iterm]
        set top 0
        while {$top < [llength $chain]} {
            set node [$block findInst [lindex $chain $top]]
            if {[$node findITerm X] eq "NULL" || [load_count [[$node findITerm X] getNet]] > 1} {
                break
            }
            lappend heads [clock_input $node]
            incr top
        }

        # Lift the sink over its own buffer first
        # Only the nets next to the sink are routed again then. The top of the
        # chain is lifted where that buffer drives other sinks or lies out of
        # reach. Either way the saving is taken as the feeder's delay, which
        # holds only while the upstream net grows by a short branch. On run 22's
        # routed database the top of lane 1's mul_sum[32] chain was lifted 563 um
        # away from every pin of the upstream net and ended 0.14 ns later than
        # predicted.
        foreach level [lsort -unique -integer [list 0 $top]] {
            if {$level >= [llength $chain]} {
                continue
            }
            set head [lindex $heads $level]
            set feeder [$block findInst [lindex $chain $level]]
            if {![string match sg13g2_buf_* [[$feeder getMaster] getName]] || [dict exists $::fixed_nodes [$feeder getName]]} {
                continue
            }
            set upstream [[$feeder findITerm A] getNet]
            lassign [[$head getInst] getLocation] head_x head_y
            set distance {}
            foreach pin [$upstream getITerms] {
                lassign [[$pin getInst] getLocation] x y
                lappend distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
            }
            if {[tcl::mathfunc::min {*}$distance] > $reach} {
                continue
            }
            if {![dict exists $net_loads [$upstream getName]]} {
                dict set net_loads [$upstream getName] [load_count $upstream]
            }
            if {[dict exists $lifted $head] || [dict get $net_loads [$upstream getName]] >= 8} {
                continue
            }
            dict incr net_loads [$upstream getName]
            set saving [expr {[nominal_arrival [$feeder findITerm X]] - [nominal_arrival [$feeder findITerm A]]}]
            dict set lifted $head [list $feeder $saving [expr {[tcl::mathfunc::min {*}$distance] / 1000.0}]]
            break
        }
    }
    dict for {head entry} $lifted {
        lassign $entry feeder saving distance
        set upstream [[$feeder findITerm A] getNet]
        $head disconnect
        $head connect $upstream
        puts [format "Clock balance: %s/%s lifted over %s, %.0f um from the upstream net, %.3f ns earlier" \
            [[$head getInst] getName] [[$head getMTerm] getName] [$feeder getName] $distance $saving]
        dict for {iterm chain} $sink_chains {
            if {[lsearch -exact $chain [$feeder getName]] >= 0 && [lsearch -exact $chain [[$head getInst] getName]] >= 0
                || $iterm eq $head} {
                dict set predicted $iterm [expr {[dict get $predicted $iterm] - $saving}]
                dict set sink_chains $iterm [lsearch -all -inline -not -exact $chain [$feeder getName]]
            }
        }
        set output [[$feeder findITerm X] getNet]
        if {[load_count $output] == 0 && [lsearch -exact $::dead_feeders [$feeder getName]] < 0} {
            puts "Clock balance: [$feeder getName] to be removed, since it drives nothing"
            lappend ::dead_feeders [$feeder getName]
        }
    }

    # Delay the early subtrees
    # Each subtree that starts below the band gets delay stages at its input, as
    # many as bring its earliest sink into the band without pushing its latest
    # sink past the latest sink of the chip. The band's foot is where the
    # derated skew against that latest sink reaches ECO_CLOCK_SKEW. A subtree
    # that holds late sinks as well takes what it can, and its early branches
    # take the rest in the next pass, up to four passes.
    # The band ends below the insertion limit less a margin for the routes
    # that the prediction does not see, since on run 27's routed database the
    # second round raised every subtree to a sink at 3.85 ns, 4.04 ns late.
    set latest [tcl::mathfunc::max {*}[dict values $predicted]]
    set insertion_cap [expr {($::clock_insertion_limit - $::clock_insertion_margin) / $::clock_derate}]
    set band_top [expr {min($latest, $insertion_cap)}]
    if {$latest > $insertion_cap} {
        puts [format "Clock balance: latest sink at %.3f ns, band held to %.3f ns by the insertion limit" $latest $insertion_cap]
    }
    set band_bottom [derated_floor $band_top $common $::env(ECO_CLOCK_SKEW)]
    set stage_delay $::env(ECO_CLOCK_STAGE)
    set delayed {}
    set first_ranges {}
    for {set pass 1} {$pass <= 4} {incr pass} {
        set node_ranges {}
        dict for {iterm chain} $sink_chains {
            set arrival [dict get $predicted $iterm]
            foreach node $chain {
                if {[dict exists $node_ranges $node]} {
                    lassign [dict get $node_ranges $node] low high
                    dict set node_ranges $node [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
                } else {
                    dict set node_ranges $node [list $arrival $arrival]
                }
            }
        }
        set chosen {}
        dict for {iterm chain} $sink_chains {
            foreach node [lreverse $chain] {
                if {[dict exists $chosen $node]} {
                    break
                }
                if {[dict exists $::fixed_nodes $node]} {
                    continue
                }
                lassign [dict get $node_ranges $node] low high
                if {$low >= $band_bottom} {
                    break
                }
                set count [expr {min(int(ceil(($band_bottom - $low) / $stage_delay)), int(floor(($band_top - $high) / $stage_delay)))}]
                if {$count >= 1} {
                    dict set chosen $node $count
                    break
                }
            }
        }
        if {[dict size $chosen] == 0} {
            break
        }
        dict for {iterm chain} $sink_chains {
            set shift 0.0
            foreach node $chain {
                if {[dict exists $chosen $node]} {
                    set shift [expr {$shift + [dict get $chosen $node] * $stage_delay}]
                }
            }
            dict set predicted $iterm [expr {[dict get $predicted $iterm] + $shift}]
        }
        dict for {node count} $chosen {
            if {![dict exists $delayed $node]} {
                dict set first_ranges $node [dict get $node_ranges $node]
            }
            dict incr delayed $node $count
        }
    }
    set stage_total 0
    dict for {node count} $delayed {
        add_stages $block [$block findInst $node] $count
        incr stage_total $count
        lassign [dict get $first_ranges $node] low high
        puts [format "Clock balance: %s from %.3f to %.3f ns, %d stages" $node $low $high $count]
    }

    # Delay the early flops of a leaf that also drives late ones
    # A leaf whose own sinks spread wider than the band cannot take a stage
    # at its input, so its early flops stayed below the band: run 33's second
    # round predicted 0.588 ns against a target of 0.50 ns. Each flop still
    # below the band, earliest first, takes stages in front of its own clock
    # pin, as many as bring it into the band without passing its top, up to
    # clock_sink_stage_limit flops in a round.
    set early_flops {}
    dict for {iterm arrival} $predicted {
        set inst [$iterm getInst]
        if {$arrival >= $band_bottom || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set count [expr {min(int(ceil(($band_bottom - $arrival) / $stage_delay)), int(floor(($band_top - $arrival) / $stage_delay)))}]
        if {$count >= 1} {
            lappend early_flops [list $arrival $iterm $count]
        }
    }
    set flop_stages 0
    foreach entry [lrange [lsort -real -index 0 $early_flops] 0 [expr {$::clock_sink_stage_limit - 1}]] {
        lassign $entry arrival iterm count
        add_stages $block [$iterm getInst] $count
        dict set predicted $iterm [expr {$arrival + $count * $stage_delay}]
        incr flop_stages $count
        incr stage_total $count
        puts [format "Clock balance: %s/CLK from %.3f ns, %d stages of its own" [[$iterm getInst] getName] $arrival $count]
    }
    if {[llength $early_flops] > $::clock_sink_stage_limit} {
        puts "Clock balance: [llength $early_flops] flops below the band, the earliest $::clock_sink_stage_limit delayed"
    }

    # Name the sinks that set the predicted skew
    set ordered [lsort -real -stride 2 -index 1 $predicted]
    foreach {iterm arrival} [concat [lrange $ordered 0 9] [lrange $ordered end-9 end]] {
        set chain [dict get $sink_chains $iterm]
        set leaf [expr {[llength $chain] > 0 ? [lindex $chain 0] : "-"}]
        puts [format "Clock balance: predicted %.3f ns at %s/%s below %s%s" $arrival [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] $leaf [expr {[dict exists $::fixed_nodes $leaf] ? " (fixed)" : ""}]]
    }
    unset_case_analysis [get_ports test_mode]
    set low [tcl::mathfunc::min {*}[dict values $predicted]]
    set high [tcl::mathfunc::max {*}[dict values $predicted]]
    puts [format "Clock balance: %d sinks lifted, %d subtrees delayed by %d stages, band %.3f to %.3f ns" \
        [dict size $lifted] [dict size $delayed] $stage_total $band_bottom $band_top]
    puts [format "Clock balance: predicted sinks from %.3f to %.3f ns, derated skew %.3f ns" \
        $low $high [expr {1.05 * $high - 0.95 * $low - 0.10 * $common}]]
    return [expr {[dict size $lifted] + $stage_total}]
}
