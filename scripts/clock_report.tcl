# Clock tree report

set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$flow_dir/final.odb"}]
set report [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "$report_dir/clock_report.txt"}]
set sinks_file [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : "$report_dir/clock_sinks.tsv"}]
set arrivals_file [expr {[info exists ::env(CLOCK_ARRIVALS)] ? $::env(CLOCK_ARRIVALS) : "$report_dir/clock_arrivals.tsv"}]
set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : "func shift"}]
set timeout [expr {[info exists ::env(CLOCK_TIMEOUT)] ? $::env(CLOCK_TIMEOUT) : 3600}]
set corners {slow fast}
set skew_limit 0.6
set insertion_limit 3.5
set sram_target -1.0
set failures {}
set lines {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "clock report: FAIL $message"
}

proc out {args} {
    global lines
    lappend lines [join $args]
}

# Find the largest skew with common-path pessimism removed
# A pair of sinks counts the late arrival of one less the early arrival of
# the other, less the credit of their common path: late minus early arrival
# at the deepest tree node that both lie below. Each node keeps the latest
# late and earliest early sink of its subtree, so every pair is judged once,
# at the node where its paths part.
proc crpr_skew {sinks node_lines clock} {
    set parent {}
    set credit {}
    foreach line $node_lines {
        lassign $line node_clock name up late early
        if {$node_clock ne $clock} {
            continue
        }
        dict set parent $name [expr {$up eq "-" ? "" : $up}]
        dict set credit $name [expr {$late - $early}]
    }
    dict set parent "" -
    dict set credit "" 0.0
    set entries {}
    foreach sink $sinks {
        lassign $sink sink_clock kind pin master arrival sampling counted slew buffers via root early counted_early node
        if {$sink_clock ne $clock} {
            continue
        }
        if {![dict exists $parent $node]} {
            error "sink $pin hangs on $node, which is no node of $clock"
        }
        dict lappend entries $node [list $counted $pin $counted_early $pin]
    }
    set depth {}
    foreach name [dict keys $parent] {
        set chain {}
        set at $name
        while {$at ne "-" && ![dict exists $depth $at]} {
            lappend chain $at
            set at [dict get $parent $at]
        }
        set base [expr {$at eq "-" ? -1 : [dict get $depth $at]}]
        foreach item [lreverse $chain] {
            incr base
            dict set depth $item $base
        }
    }
    set order [lsort -integer -decreasing -stride 2 -index 1 [dict get $depth]]
    set worst [list -1e9 - - - 0.0]
    foreach {name level} $order {
        if {![dict exists $entries $name]} {
            continue
        }
        set items [dict get $entries $name]
        set late_first {}
        set late_second {}
        set early_first {}
        set early_second {}
        set index 0
        foreach item $items {
            lassign $item late late_pin early early_pin
            if {$late_first eq "" || $late > [lindex $late_first 0]} {
                set late_second $late_first
                set late_first [list $late $late_pin $index]
            } elseif {$late_second eq "" || $late > [lindex $late_second 0]} {
                set late_second [list $late $late_pin $index]
            }
            if {$early_first eq "" || $early < [lindex $early_first 0]} {
                set early_second $early_first
                set early_first [list $early $early_pin $index]
            } elseif {$early_second eq "" || $early < [lindex $early_second 0]} {
                set early_second [list $early $early_pin $index]
            }
            incr index
        }
        if {[llength $items] > 1} {
            set pairs {}
            if {[lindex $late_first 2] != [lindex $early_first 2]} {
                lappend pairs [list $late_first $early_first]
            } else {
                lappend pairs [list $late_first $early_second] [list $late_second $early_first]
            }
            foreach pair $pairs {
                lassign $pair late_entry early_entry
                set value [expr {[lindex $late_entry 0] - [lindex $early_entry 0] - [dict get $credit $name]}]
                if {$value > [lindex $worst 0]} {
                    set worst [list $value [lindex $late_entry 1] [lindex $early_entry 1] $name [dict get $credit $name]]
                }
            }
        }
        set up [dict get $parent $name]
        if {$up ne "-"} {
            dict lappend entries $up [list [lindex $late_first 0] [lindex $late_first 1] [lindex $early_first 0] [lindex $early_first 1]]
        }
    }
    if {[lindex $worst 0] < 0} {
        lset worst 0 0.0
    }
    return $worst
}

proc stats {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

out "Clock report of $::env(DESIGN_NAME)"
out ""
out "Database: $odb"
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    out "Constraints: $::env(CLOCK_SDC), with %m standing for the mode"
} else {
    out "Constraints: constraints/jialing_chip.func.sdc and jialing_chip.shift.sdc"
}

# Measure each mode and corner in its own session
file mkdir [file dirname $report] [file dirname $sinks_file] [file dirname $arrivals_file]
file delete $report $sinks_file $arrivals_file
set part_dir [expr {[info exists ::env(CLOCK_PARTS)] ? $::env(CLOCK_PARTS) : "[file rootname $report]_parts"}]
file delete -force $part_dir
file mkdir $part_dir
set ::env(CLOCK_ODB) $odb
set ::env(CLOCK_OUT_DIR) $part_dir
set sessions {}
if {![file exists $odb]} {
    fail "database $odb does not exist"
} else {
    foreach mode $modes {
        foreach corner $corners {
            set ::env(CLOCK_MODE) $mode
            set ::env(CLOCK_CORNER) $corner
            set log $part_dir/${mode}_$corner.log
            puts "clock report: measuring $mode at the $corner corner"
            set start [clock seconds]
            set status [catch {
                exec timeout $timeout openroad -exit -no_init -no_splash -threads 1 \
                    [file dirname [info script]]/clock_arrivals.tcl >& $log
            } result]
            puts "clock report: $mode $corner took [expr {[clock seconds] - $start}] s"
            if {$status && [lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
                set result "timed out after $timeout s"
            }
            if {$status || ![file exists $part_dir/${mode}_$corner.info]} {
                set channel [open $log]
                set tail [lrange [split [string trim [read $channel]] \n] end-2 end]
                close $channel
                fail "the $mode $corner session failed ($result), see $log: [join $tail { / }]"
                continue
            }
            lappend sessions [list $mode $corner]
        }
    }
}
foreach mode {func shift} {
    if {$mode ni $modes} {
        fail "$mode mode was not measured"
    }
}

# Read the measurements
set channel [open $sinks_file w]
puts $channel [join {mode corner clock kind pin master late_ns sampling_ns counted_late_ns slew_ns buffers via root early_ns counted_early_ns node} \t]
foreach session $sessions {
    lassign $session mode corner
    set part $part_dir/${mode}_$corner
    set info_channel [open $part.info]
    foreach line [split [string trim [read $info_channel]] \n] {
        if {[lindex $line 0] eq "sampling"} {
            dict set sampling_tables($mode,$corner) [lindex $line 1] [lindex $line 2]
        } else {
            dict set info($mode,$corner) [lindex $line 0] [lindex $line 1]
        }
    }
    close $info_channel
    set sinks($mode,$corner) {}
    set sink_channel [open $part.sinks.tsv]
    foreach line [split [string trim [read $sink_channel]] \n] {
        lappend sinks($mode,$corner) [split $line \t]
        puts $channel "$mode\t$corner\t$line"
    }
    close $sink_channel
    set tree_channel [open $part.tree.tsv]
    set tree($mode,$corner) [lmap line [split [string trim [read $tree_channel]] \n] {split $line \t}]
    close $tree_channel
    set node_channel [open $part.nodes.tsv]
    set nodes($mode,$corner) [lmap line [split [string trim [read $node_channel]] \n] {split $line \t}]
    close $node_channel
}
close $channel

# Write one line per sink with every session side by side
set columns {}
set by_pin {}
foreach session $sessions {
    lassign $session mode corner
    lappend columns ${mode}_${corner}_clock ${mode}_${corner}_late_ns ${mode}_${corner}_counted_late_ns \
        ${mode}_${corner}_early_ns ${mode}_${corner}_counted_early_ns ${mode}_${corner}_slew_ns
    foreach sink $sinks($mode,$corner) {
        lassign $sink clock kind pin master arrival sampling counted slew buffers via root early counted_early
        dict set by_pin $pin kind $kind
        dict set by_pin $pin master $master
        dict set by_pin $pin $mode,$corner [list $clock $arrival $counted $early $counted_early $slew]
    }
}
set channel [open $arrivals_file w]
puts $channel [join [concat pin kind master $columns] \t]
foreach pin [lsort [dict keys $by_pin]] {
    set entry [dict get $by_pin $pin]
    set fields [list $pin [dict get $entry kind] [dict get $entry master]]
    foreach session $sessions {
        lassign $session mode corner
        if {[dict exists $entry $mode,$corner]} {
            lappend fields {*}[dict get $entry $mode,$corner]
        } else {
            lappend fields - - - - - -
        }
    }
    puts $channel [join $fields \t]
}
close $channel

# Parasitics and SRAM sampling delay
foreach session $sessions {
    lassign $session mode corner
    out "Parasitics, $mode $corner: [dict get $info($mode,$corner) parasitics]"
}
out ""
out "Arrivals carry the SDC's on-chip variation derates. Each sink is taken late"
out "at its latest and early at its earliest arrival. Skew is the largest late"
out "arrival of one sink less the early arrival of another, less the credit of"
out "their common path (late less early arrival at the deepest tree node that"
out "both lie below). Each SRAM counts at its A_CLK arrival plus the macro's"
out "sampling delay, taken midway between the A_DIN setup and hold limits of the"
out "corner's Liberty at the pin's clock slew and derated as the cells are."
out "Insertion is the latest late clock pin arrival from the core_clk port. The"
out "nominal column is the spread of the counted arrivals with the derates taken"
out "out, for comparison, and the slew column is the largest slew at a sink's"
out "clock pin."
foreach session $sessions {
    lassign $session mode corner
    out "Derates, $mode $corner: [dict get $info($mode,$corner) derates]"
}
set shown {}
foreach session $sessions {
    lassign $session mode corner
    if {[dict exists $shown $corner]} {
        continue
    }
    dict set shown $corner 1
    dict for {master table} $sampling_tables($mode,$corner) {
        lassign $table slews delays
        out [format "  %-4s %-32s %.3f ns at %.3f ns slew to %.3f ns at %.3f ns" \
            $corner $master [lindex $delays 0] [lindex $slews 0] [lindex $delays end] [lindex $slews end]]
    }
}

# Summarize each clock
out ""
out "Summary (ns)"
out [format "%-5s %-4s %-8s %5s %4s %6s %6s %6s %6s %6s %6s %6s %6s  %s" \
    mode corner clock flops sram early mean late skew nominal insert slew buffers result]
foreach session $sessions {
    lassign $session mode corner
    set facts $info($mode,$corner)
    if {[dict get $facts unclocked] > 0} {
        fail "$mode $corner: [dict get $facts unclocked] register clock pins see no clock"
    }
    if {[dict get $facts inverting] > 0} {
        fail "$mode $corner: [dict get $facts inverting] clock cells invert, and the common-path credit is taken on rising arrivals"
    }
    set clocks {}
    foreach sink $sinks($mode,$corner) {
        lassign $sink clock kind pin master arrival sampling counted slew buffers via root
        dict lappend clocks $clock $sink
    }
    if {![dict exists $clocks core_clk]} {
        fail "$mode $corner: core_clk reaches no sink"
        continue
    }
    foreach clock [lsort [dict keys $clocks]] {
        set pins {}
        set counted_values {}
        set early_values {}
        set flop_values {}
        set srams 0
        set unbuffered 0
        set buffer_counts {}
        set slews {}
        set stray 0
        foreach sink [dict get $clocks $clock] {
            lassign $sink clock kind pin master arrival sampling counted slew buffers via root early counted_early
            lappend pins $arrival
            lappend counted_values $counted
            lappend early_values $counted_early
            lappend buffer_counts $buffers
            lappend slews $slew
            if {$kind eq "flop"} {
                lappend flop_values $arrival
            } elseif {$kind eq "sram"} {
                incr srams
            }
            if {$buffers == 0} {
                incr unbuffered
            }
            if {$root ne "port $clock"} {
                incr stray
            }
        }
        set low [tcl::mathfunc::min {*}$early_values]
        set high [tcl::mathfunc::max {*}$counted_values]
        set mean [expr {$flop_values eq "" ? 0.0 : [lindex [stats $flop_values] 1]}]
        set late_factor [dict get $facts derates late,cell_delay]
        set early_factor [dict get $facts derates early,cell_delay]
        set nominal [expr {$high / $late_factor - $low / $early_factor}]
        lassign [crpr_skew [dict get $clocks $clock] $nodes($mode,$corner) $clock] skew late_pin early_pin common credit
        set worst_pair($mode,$corner,$clock) [list $skew $late_pin $early_pin $common $credit]
        set insertion [tcl::mathfunc::max {*}$pins]
        set mean_flop($mode,$corner,$clock) $mean
        set result ok
        if {$clock eq "core_clk"} {
            if {$skew > $skew_limit} {
                fail [format "%s %s: core_clk skew %.3f ns is over %.1f ns" $mode $corner $skew $skew_limit]
                set result FAIL
            }
            if {$insertion > $insertion_limit} {
                fail [format "%s %s: core_clk insertion %.3f ns is over %.1f ns" $mode $corner $insertion $insertion_limit]
                set result FAIL
            }
            if {$srams != [dict get $facts macros]} {
                fail "$mode $corner: $srams SRAM clock pins on core_clk for [dict get $facts macros] macros"
                set result FAIL
            }
        } else {
            set result "no limit"
        }
        if {$unbuffered > 0} {
            fail "$mode $corner: $unbuffered $clock sinks have no clock buffer ahead of them, so no tree was built"
            set result FAIL
        }
        if {$stray > 0} {
            fail "$mode $corner: $stray $clock sinks do not trace back to the $clock port"
            set result FAIL
        }
        out [format "%-5s %-4s %-8s %5d %4d %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %3d-%-2d  %s" \
            $mode $corner $clock [llength $flop_values] $srams $low $mean $high $skew $nominal $insertion \
            [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$buffer_counts] [tcl::mathfunc::max {*}$buffer_counts] $result]
    }
}
out ""
out "Limits: core_clk skew $skew_limit ns over flops and SRAMs as counted, insertion $insertion_limit ns."
out "fe_clk and spi_sck have no limit of their own and are listed for information."

# Name the pair that sets each skew
out ""
out "Worst pair of each clock: late sink, early sink, the node where their paths part, credit (ns)"
foreach key [lsort [array names worst_pair]] {
    lassign [split $key ,] mode corner clock
    lassign $worst_pair($key) skew late_pin early_pin common credit
    out [format "%-5s %-4s %-8s %6.3f late %s" $mode $corner $clock $skew $late_pin]
    out [format "%-5s %-4s %-8s %6s early %s" $mode $corner $clock "" $early_pin]
    out [format "%-5s %-4s %-8s %6s parting at %s, credit %.3f" $mode $corner $clock "" $common $credit]
}

# Compare each SRAM with the flop mean
out ""
out "SRAM clock pins, offsets from the core_clk flop mean (target about $sram_target ns at slow before sampling)"
out [format "%-5s %-4s %-34s %6s %6s %6s %7s %7s" mode corner macro pin sample counted pin-mean counted-mean]
foreach session $sessions {
    lassign $session mode corner
    foreach sink $sinks($mode,$corner) {
        lassign $sink clock kind pin master arrival sampling counted
        if {$kind ne "sram"} {
            continue
        }
        set mean $mean_flop($mode,$corner,$clock)
        out [format "%-5s %-4s %-34s %6.3f %6.3f %6.3f %+7.3f %+7.3f" $mode $corner \
            [file dirname [file dirname $pin]] $arrival $sampling $counted \
            [expr {$arrival - $mean}] [expr {$counted - $mean}]]
    }
}

# Show the branches behind clock gates and muxes
out ""
out "Branches of core_clk, by the gates and muxes ahead of the sinks"
out [format "%-5s %-4s %5s %6s %6s %6s  %s" mode corner sinks min mean max branch]
foreach session $sessions {
    lassign $session mode corner
    set branches {}
    foreach sink $sinks($mode,$corner) {
        lassign $sink clock kind pin master arrival sampling counted slew buffers via
        if {$clock eq "core_clk"} {
            dict lappend branches "$kind $via" $counted
        }
    }
    foreach branch [lsort [dict keys $branches]] {
        set values [dict get $branches $branch]
        lassign [stats $values] low mean high
        out [format "%-5s %-4s %5d %6.3f %6.3f %6.3f  %s" $mode $corner [llength $values] $low $mean $high $branch]
    }
}

# List the earliest and latest sinks
out ""
out "Earliest core_clk sinks as counted early, and latest as counted late"
foreach session $sessions {
    lassign $session mode corner
    set core {}
    foreach sink $sinks($mode,$corner) {
        if {[lindex $sink 0] eq "core_clk"} {
            lappend core $sink
        }
    }
    foreach sink [lrange [lsort -real -index 12 $core] 0 2] {
        lassign $sink clock kind pin master arrival sampling counted slew buffers via root early counted_early
        out [format "%-5s %-4s %6.3f early %-5s %s" $mode $corner $counted_early $kind $pin]
    }
    foreach sink [lrange [lsort -real -index 6 $core] end-2 end] {
        lassign $sink clock kind pin master arrival sampling counted
        out [format "%-5s %-4s %6.3f late  %-5s %s" $mode $corner $counted $kind $pin]
    }
}

# Check the slew on the clock paths
out ""
out "Clock-path slew (ns)"
foreach session $sessions {
    lassign $session mode corner
    set limits [dict get $info($mode,$corner) slew_limits]
    set worst {}
    set over {}
    foreach pin $tree($mode,$corner) {
        lassign $pin clock name master slew
        if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 0]} {
            dict set worst $clock [list $slew $name]
        }
        if {[dict exists $limits $clock] && $slew > [dict get $limits $clock]} {
            dict lappend over $clock [list $slew $name]
        }
    }
    foreach clock [lsort [dict keys $worst]] {
        lassign [dict get $worst $clock] slew name
        if {![dict exists $limits $clock]} {
            out [format "%-5s %-4s %-8s worst %.3f at %s, not checked: the %s SDC sets no clock-path limit" \
                $mode $corner $clock $slew $name $mode]
            continue
        }
        set limit [dict get $limits $clock]
        if {![dict exists $over $clock]} {
            out [format "%-5s %-4s %-8s worst %.3f at %s, limit %.3f, ok" $mode $corner $clock $slew $name $limit]
            continue
        }
        set pins [lsort -real -decreasing -index 0 [dict get $over $clock]]
        out [format "%-5s %-4s %-8s worst %.3f at %s, limit %.3f, %d pins over" \
            $mode $corner $clock $slew $name $limit [llength $pins]]
        foreach pin [lrange $pins 0 4] {
            out [format "      %.3f %s" {*}$pin]
        }
        fail [format "%s %s: %d %s clock-tree pins are over the %.3f ns slew limit" \
            $mode $corner [llength $pins] $clock $limit]
    }
}

# Notes from the sessions
foreach session $sessions {
    lassign $session mode corner
    set notes [dict get $info($mode,$corner) notes]
    foreach note [lrange $notes 0 9] {
        out "Note, $mode $corner: $note"
    }
    if {[llength $notes] > 10} {
        out "Note, $mode $corner: [expr {[llength $notes] - 10}] more notes"
    }
}

# Write the verdict
out ""
foreach message $failures {
    out "FAIL: $message"
}
set verdict [expr {[llength $failures] == 0 ? "CLOCK REPORT PASS" : "CLOCK REPORT FAIL"}]
out $verdict
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "clock report: wrote $report, $sinks_file and $arrivals_file"
puts $verdict
if {[llength $failures] > 0} {
    exit 1
}
