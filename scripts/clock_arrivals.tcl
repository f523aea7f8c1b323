# Clock arrivals of one mode and corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set out_dir $::env(CLOCK_OUT_DIR)
set part $out_dir/${mode}_$corner
set notes {}

# Read the design at one corner
# A session holds one corner only. With both loaded, OpenSTA can mix slow and
# fast latencies in the generated out_clk and in the clock arrivals.
puts "clock arrivals: $mode mode, $corner corner, $::env(CLOCK_ODB)"
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set ::env(CORNERS) $corner
set ::env(FLOW_SDC) $::env(PROJECT_DIR)/constraints/jialing_chip.$mode.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
    set ::env(FLOW_SDC) [string map [list %m $mode] $::env(CLOCK_SDC)]
}
source $::env(PROJECT_DIR)/flow/load_timing.tcl
set_propagated_clock [all_clocks]

# Find the clock-path slew limits
# write_sdc gives every limit in one form, whatever way the SDC wrote it.
write_sdc $part.sdc
set slew_limits {}
set channel [open $part.sdc]
foreach line [split [read $channel] \n] {
    if {![string match "set_max_transition *" $line] || [string match "*-data_path*" $line]} {
        continue
    }
    if {[regexp {(-?[0-9.]+) \[get_clocks \{([^\}]*)\}\]} $line -> limit clocks]} {
        set targets $clocks
    } elseif {[regexp {(-?[0-9.]+) \[current_design\]} $line -> limit]} {
        set targets [get_name [all_clocks]]
    } else {
        lappend notes "slew limit not applied to the clock tree: $line"
        continue
    }
    foreach clock $targets {
        if {![dict exists $slew_limits $clock] || $limit < [dict get $slew_limits $clock]} {
            dict set slew_limits $clock $limit
        }
    }
}
close $channel

# Choose the parasitics
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {[string first "%c" $::env(CLOCK_SPEF)] < 0} {
        error "CLOCK_SPEF must name the corner as %c, one SPEF per corner"
    }
    set spef [string map [list %c $corner] $::env(CLOCK_SPEF)]
    read_spef $spef
    set parasitics "SPEF $spef"
} else {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
        write_spef $part.nominal.spef

        # Scale the capacitance as sign-off does at this corner
        source $::env(PROJECT_DIR)/flow/spef_scale.tcl
        set factor $::env(RC_SCALE_[string toupper $corner])
        write_scaled_spef $part.nominal.spef $part.spef $factor
        file delete $part.nominal.spef
        read_spef $part.spef
        set parasitics "extracted from the detailed routing with the kit's RCX rules, capacitance scaled by $factor"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "estimated from the global routing"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from the placement"
    }
}
puts "clock arrivals: parasitics $parasitics"

# Read the derates
# Skew and insertion are judged with the SDC's on-chip variation, late at the
# latest sink and early at the earliest, so a session without both derates on
# cells and nets measures nothing.
set derates {}
set channel [open $part.sdc]
foreach line [split [read $channel] \n] {
    if {![string match "set_timing_derate *" $line]} {
        continue
    }
    if {[string first "\[" $line] >= 0} {
        lappend notes "derate of single objects not applied to the tree: $line"
        continue
    }
    set words [lrange $line 1 end]
    set factor [lindex $words end]
    set kinds [lsearch -all -inline -regexp $words {^-(cell_delay|net_delay|cell_check)$}]
    if {$kinds eq ""} {
        set kinds {-cell_delay -net_delay}
    }
    if {"-data" in $words && "-clock" ni $words} {
        continue
    }
    foreach side {early late} {
        if {"-$side" in $words} {
            foreach kind $kinds {
                dict set derates $side,[string range $kind 1 end] $factor
            }
        }
    }
}
close $channel
foreach key {early,cell_delay early,net_delay late,cell_delay late,net_delay} {
    if {![dict exists $derates $key]} {
        error "the $mode SDC sets no $key derate, so skew cannot be judged with on-chip variation"
    }
}
set late_derate [dict get $derates late,cell_delay]
set early_derate [dict get $derates early,cell_delay]

source $::env(PROJECT_DIR)/flow/sram_sampling.tcl

# Walk from a clock pin back to its port
# Each net is visited once per clock. The walk enters only the cell inputs
# that carry the sink's clock, so a clock mux is followed on its live side.
proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    return [lsort -unique $names]
}

# Each clock cell output is a node of the tree with its late and early
# arrival, and a node's parent is the node that drives the clock input of its
# cell, so that two sinks' common path ends at their deepest shared node.
proc add_node {clock name parent pin} {
    global nodes inverting
    if {[info exists nodes($clock\x01$name)]} {
        return
    }
    if {$pin eq ""} {
        set late 0.0
        set early 0.0
    } else {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
    }
    set nodes($clock\x01$name) [list $parent [format %.4f $late] [format %.4f $early]]
}

proc walk {pin clock} {
    global walked tree_pins inverting
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return [list 0 {} unconnected -]
    }
    set key "[get_full_name $net] $clock"
    if {[info exists walked($key)]} {
        return $walked($key)
    }
    set port [get_ports -quiet -of_objects $net]
    if {$port ne ""} {
        set node "port [get_full_name $port]"
        add_node $clock $node - ""
        set walked($key) [list 0 {} $node $node]
        return $walked($key)
    }
    set result [list 0 {} "no driver" -]
    set drivers {}
    foreach driver [sta::net_driver_pins $net] {
        if {[get_property $driver direction] eq "output"} {
            lappend drivers $driver
        }
    }
    foreach driver $drivers {
        set cell [get_cells -of_objects $driver]
        set lib_cell [get_lib_cells -of_objects $cell]
        dict set tree_pins($clock) [get_full_name $driver] $driver
        set inputs {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {$clock in [clock_names $input]} {
                lappend inputs $input
            }
        }
        set node [get_full_name $driver]
        if {$inputs eq ""} {
            add_node $clock $node - $driver
            set result [list 0 {} "clock starts at $node" $node]
            break
        }
        # Leave out the pad input, whose slew is the board's
        set input [lindex $inputs 0]
        lassign [walk $input $clock] buffers via root parent
        add_node $clock $node $parent $driver
        if {[get_property $lib_cell is_inverter]} {
            incr inverting
        }
        if {![string match PAD* [[sta::sta_to_db_master $lib_cell] getType]]} {
            dict set tree_pins($clock) [get_full_name $input] $input
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                incr buffers
            } else {
                lappend via [get_full_name $cell]
            }
        }
        set result [list $buffers $via $root $node]
        break
    }
    set walked($key) $result
    return $result
}

# Collect the sinks
# Every flop, latch and SRAM clock pin is a sink, taken at its late and its
# early arrival. An SRAM counts at its pin arrival plus the sampling delay of
# its macro at this corner, derated as the cells are.
set inverting 0
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latch_pins [get_full_name $pin] 1
}
set sram_tables {}
set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set master [get_name $lib_cell]
    set clocks [clock_names $pin]
    if {$clocks eq ""} {
        incr unclocked
        lappend notes "no clock reaches $name"
        continue
    }
    if {[llength $clocks] > 1} {
        lappend notes "several clocks reach $name: $clocks"
    }
    set clock [lindex $clocks 0]
    set arrival [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set slew [get_property $pin slew_max_rise]
    set sampling 0.0
    if {[get_property $lib_cell is_memory]} {
        set kind sram
        if {![dict exists $sram_tables $master]} {
            dict set sram_tables $master [sampling_table $master $corner]
        }
        set sampling [interpolate [dict get $sram_tables $master] $slew]
    } elseif {[dict exists $latch_pins $name]} {
        set kind latch
    } else {
        set kind flop
    }
    dict set tree_pins($clock) $name $pin
    lassign [walk $pin $clock] buffers via root node
    set via [expr {$via eq "" ? "-" : [join $via ,]}]
    lappend sinks [list $clock $kind $name $master \
        [format %.4f $arrival] [format %.4f $sampling] [format %.4f [expr {$arrival + $late_derate * $sampling}]] \
        [format %.4f $slew] $buffers $via $root \
        [format %.4f $early] [format %.4f [expr {$early + $early_derate * $sampling}]] $node]
}
puts "clock arrivals: [llength $sinks] sinks, $unclocked without a clock"

# Write the sinks
set channel [open $part.sinks.tsv w]
foreach sink $sinks {
    puts $channel [join $sink \t]
}
close $channel

# Write the tree's nodes
set channel [open $part.nodes.tsv w]
foreach key [lsort [array names nodes]] {
    lassign [split $key \x01] clock name
    puts $channel [join [concat [list $clock $name] $nodes($key)] \t]
}
close $channel

# Write the slew at every tree pin
set channel [open $part.tree.tsv w]
foreach clock [lsort [array names tree_pins]] {
    dict for {name pin} $tree_pins($clock) {
        set master [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
        puts $channel [join [list $clock $name $master [format %.4f [get_property $pin slew_max]]] \t]
    }
}
close $channel

# Write the session facts
set channel [open $part.info w]
puts $channel [list parasitics $parasitics]
puts $channel [list slew_limits $slew_limits]
puts $channel [list unclocked $unclocked]
puts $channel [list derates $derates]
puts $channel [list inverting $inverting]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr macros
    }
}
puts $channel [list macros $macros]
puts $channel [list notes $notes]
foreach {master table} $sram_tables {
    puts $channel [list sampling $master $table]
}
close $channel
puts "clock arrivals: wrote $part.sinks.tsv"
