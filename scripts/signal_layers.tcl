# Signal routing layers
#
# The requirements keep signal routing on Metal1 to Metal5. The bond pads that
# join each signal pad on TopMetal2 are pad metal, not routing, so this check
# reads only the routed wires and vias of signal and clock nets, and fails on
# any shape above the top routing layer. It reads nothing inside a cell.

set odb [expr {[info exists ::env(LAYERS_ODB)] ? $::env(LAYERS_ODB) : "$::env(FLOW_DIR)/final.odb"}]
set top_name [expr {[info exists ::env(LAYERS_TOP)] ? $::env(LAYERS_TOP) : $::env(MAX_ROUTING_LAYER)}]
set report [expr {[info exists ::env(LAYERS_REPORT)] ? $::env(LAYERS_REPORT) : "$::env(REPORT_DIR)/signal_layers.txt"}]
set failures {}
set lines {}

proc out {text} {
    global lines
    lappend lines $text
}

proc fail {message} {
    global failures
    lappend failures $message
    puts "signal layers: FAIL $message"
}

out "Signal routing layers of $::env(DESIGN_NAME) in $odb, top routing layer $top_name"
out ""

puts "signal layers: reading $odb"
if {[catch {read_db $odb} message]} {
    fail "cannot read $odb: $message"
} else {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set top [$tech findLayer $top_name]
    if {$top eq "NULL" || [$top getType] ne "ROUTING"} {
        fail "$top_name is no routing layer"
    } else {
        set top_level [$top getRoutingLevel]
        set nets 0
        set routed 0
        set shapes 0
        set above {}
        set length {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            incr nets
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            incr routed
            # Walk the wire: each path, point and via is on the layer that
            # the decoder gives, and a via also reaches its master's top layer
            set decoder [odb::dbWireDecoder]
            $decoder begin $wire
            while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
                if {$op in [list $::odb::dbWireDecoder_ITERM $::odb::dbWireDecoder_BTERM $::odb::dbWireDecoder_RULE]} {
                    continue
                }
                incr shapes
                set layers [list [$decoder getLayer]]
                if {$op == $::odb::dbWireDecoder_TECH_VIA} {
                    lappend layers [[$decoder getTechVia] getTopLayer]
                } elseif {$op == $::odb::dbWireDecoder_VIA} {
                    lappend layers [[$decoder getVia] getTopLayer]
                }
                foreach layer $layers {
                    if {$layer eq "NULL"} {
                        fail "a shape of [$net getName] has no layer"
                        continue
                    }
                    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                        dict incr above [$net getName]
                    }
                }
                dict incr length [[lindex $layers end] getName]
            }
            # Special wires of a signal net are drawn by hand, and count too
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    incr shapes
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                        dict incr above [$net getName]
                    }
                }
            }
        }
        out [format "%d signal and clock nets, %d with routed wires, %d shapes" $nets $routed $shapes]
        out ""
        out [format "%-12s %10s" Layer Shapes]
        foreach layer [lsort [dict keys $length]] {
            out [format "%-12s %10d" $layer [dict get $length $layer]]
        }
        out ""
        if {$routed == 0} {
            fail "no signal net of the database is routed"
        }
        dict for {name count} $above {
            fail "net $name has $count shapes above $top_name"
        }
        out [format "%d nets have shapes above %s" [dict size $above] $top_name]
        puts "signal layers: [lindex $lines end]"
    }
}

# Write the verdict
out ""
foreach message [lrange $failures 0 19] {
    out "FAIL: $message"
}
if {[llength $failures] > 20} {
    out "FAIL: and [expr {[llength $failures] - 20}] more"
}
set verdict [expr {[llength $failures] == 0 ? "SIGNAL LAYERS PASS" : "SIGNAL LAYERS FAIL"}]
out $verdict
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "signal layers: wrote $report"
puts $verdict
if {[llength $failures] > 0} {
    exit 1
}
