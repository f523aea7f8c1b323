# Antenna ECO on release 1.0

read_db $::env(ECO_START)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the gate area table
proc read_table {path} {
    set channel [open $path]
    set rows {}
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match "#*" $line] || [string match "macro\t*" $line]} {
            continue
        }
        set fields [split $line "\t"]
        if {[llength $fields] != 11} {
            error "$path: cannot read the line '$line'"
        }
        lappend rows $fields
    }
    close $channel
    if {[llength $rows] == 0} {
        error "$path holds no input"
    }
    return $rows
}

# Set the gate area of every input
# The kit's SRAM abstracts give each input its gates but not the wires inside
# the macro, which the antenna deck adds to the ratio (up to 74 of 200 on an
# address input). Each SRAM input therefore gets the gate area that leaves
# the wires outside the macro the share of the limits that the inner wires
# leave. Every gate is also checked 2% below its area, because the deck read
# two standard cell gates at 200.2 that check_antennas put under 200.
set margin 0.02
proc set_gate_areas {rows margin} {
    set tech [[ord::get_db] getTech]
    set count 0
    foreach row $rows {
        lassign $row master_name pin layer
        set area [expr {[lindex $row 10] * (1 - $margin)}]
        set master [[ord::get_db] findMaster $master_name]
        if {$area <= 0 || $master eq "NULL"} {
            continue
        }
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        set model [$mterm createDefaultAntennaModel]
        $model addGateAreaEntry $area [$tech findLayer $layer]
        incr count
    }
    return $count
}

set rows [read_table $::env(GATE_AREAS)]
puts "Antenna ECO: [set_gate_areas $rows $margin] inputs take their effective gate area"

# List the nets over the antenna limits
proc antenna_nets {report {pins_var ""}} {
    if {$pins_var ne ""} {
        upvar $pins_var pins
    }
    set pins {}
    set count [check_antennas -report_file $report]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    set net ""
    foreach line [split $text "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
        } elseif {[regexp {^\s+Pin: +(\S+)} $line -> name]} {
            set pin $name
        } elseif {[string match "*VIOLATED*" $line] && $net ne ""} {
            dict set nets $net 1
            dict set pins $net $pin 1
        }
    }
    if {[dict size $nets] != $count} {
        error "$report names [dict size $nets] nets over the limits, check_antennas counted $count"
    }
    return [dict keys $nets]
}

set nets_before [antenna_nets $report_dir/antenna_before.rpt gate_pins]
puts "Antenna ECO: [llength $nets_before] nets over the limits: $nets_before"

# Jump over the wires next to each gate on Metal5
# Global routing left long runs of these nets on Metal2 to Metal4 that reach
# the gate before the driver is joined. Each net's guides are cut on those
# layers within two gcells of the gate, the gate gets a guide stack up to
# Metal5, and jumper guides on Metal5 bridge the gap to where the old route
# resumes, with a stack down to its layer there. The gate's wires below Metal5
# then end at its own via stack, and the driver is joined on Metal5 at the
# latest. A gap of one gcell left three of the nine standard cell gates over
# the limits, their long wires still joined below Metal5.
proc gcell_key {level x y} {
    return "$level $x $y"
}

proc add_stack {cells from to x y} {
    for {set level $from} {$level <= $to} {incr level} {
        dict set cells [gcell_key $level $x $y] 1
    }
    return $cells
}

proc top_path {cells top from_x from_y to_x to_y} {
    set step [expr {$to_x > $from_x ? 1 : -1}]
    for {set x $from_x} {$x != $to_x + $step} {incr x $step} {
        dict set cells [gcell_key $top $x $from_y] 1
        if {$x == $to_x} {
            break
        }
    }
    set step [expr {$to_y > $from_y ? 1 : -1}]
    for {set y $from_y} {$y != $to_y + $step} {incr y $step} {
        dict set cells [gcell_key $top $to_x $y] 1
        if {$y == $to_y} {
            break
        }
    }
    return $cells
}

proc jumper_guides {net gate_pins} {
    set tech [ord::get_db_tech]
    set pitch 7200
    set top 5
    set reach 2

    # Rasterize the guides into gcells by routing level
    set cells {}
    foreach guide [$net getGuides] {
        set level [[$guide getLayer] getRoutingLevel]
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $pitch}]} {$x < [$box xMax] / $pitch} {incr x} {
            for {set y [expr {[$box yMin] / $pitch}]} {$y < [$box yMax] / $pitch} {incr y} {
                dict set cells [gcell_key $level $x $y] 1
            }
        }
    }

    set original $cells

    # Find the gcell of every pin
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set pins $name [list [expr {([$box xMin] + [$box xMax]) / 2 / $pitch}] [expr {([$box yMin] + [$box yMax]) / 2 / $pitch}]]
    }

    # Cut the lower layers around each gate and bridge the gap on Metal5
    set jumpers 0
    foreach gate $gate_pins {
        lassign [dict get $pins $gate] gate_x gate_y
        set neighbours {}
        dict for {name position} $pins {
            lassign $position x y
            if {$name ne $gate && abs($x - $gate_x) <= $reach && abs($y - $gate_y) <= $reach} {
                lappend neighbours $x $y
            }
        }
        set cut {}
        dict for {key value} $cells {
            lassign $key level x y
            if {$level >= 2 && $level < $top && abs($x - $gate_x) <= $reach && abs($y - $gate_y) <= $reach} {
                dict set cut $key 1
            }
        }
        dict for {key value} $cut {
            dict unset cells $key
        }
        set cells [add_stack $cells 2 $top $gate_x $gate_y]
        set resumes {}
        dict for {key value} $cut {
            lassign $key level x y
            foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
                set next [gcell_key $level [expr {$x + $dx}] [expr {$y + $dy}]]
                if {[dict exists $cells $next] && ![dict exists $cut $next]
                    && (abs($x + $dx - $gate_x) > $reach || abs($y + $dy - $gate_y) > $reach)} {
                    dict set resumes $next 1
                }
            }
        }
        if {[dict size $resumes] == 0} {
            puts "Antenna ECO: [$net getName] leaves the gcells around $gate on Metal5 only"
        }
        dict for {key value} $resumes {
            lassign $key level x y
            set cells [add_stack $cells $level $top $x $y]
            set cells [top_path $cells $top $gate_x $gate_y $x $y]
            incr jumpers
        }
        foreach {x y} $neighbours {
            set cells [add_stack $cells 2 $top $x $y]
            set cells [top_path $cells $top $gate_x $gate_y $x $y]
        }
    }

    # Write the guides back, one a gcell
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    set layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set layers [$layer getRoutingLevel] $layer
        }
    }
    dict for {key value} $cells {
        lassign $key level x y
        set rect [odb::Rect]
        $rect init [expr {$x * $pitch}] [expr {$y * $pitch}] [expr {($x + 1) * $pitch}] [expr {($y + 1) * $pitch}]
        set layer [dict get $layers $level]
        set guide [odb::dbGuide_create $net $layer $layer $rect 0]
        if {$level == $top && ![dict exists $original $key]} {
            $guide setIsJumper 1
        }
    }
    $net setJumpers 1
    odb::dbWire_destroy [$net getWire]
    return $jumpers
}

# Route the nets with jumpers
# The jumper marks raise the router's cost of leaving these nets' guides.
# Without them one gate stayed over the limits, its long Metal3 wire joined to
# it off the guides, and the router moved 32 nets in all. With them it moved
# 114, 64 of them with changed wires on Metal5.
foreach name $nets_before {
    set net [$block findNet $name]
    set gates [dict keys [dict get $gate_pins $name]]
    puts "Antenna ECO: $name gets [jumper_guides $net $gates] jumpers at $gates"
}
detailed_route -output_drc $report_dir/antenna_eco_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
set nets_after [antenna_nets $report_dir/antenna_after.rpt]
puts "Antenna ECO: [llength $nets_after] nets over the limits after routing: $nets_after"

# Write the ECO's database and views
# The SRAM masters keep their effective gate areas, so that check_antennas on
# this database also counts the wires inside the macros.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Compare the routing with the release
set start_def [file rootname $::env(ECO_START)].def
exec python3 $::env(PROJECT_DIR)/eco/route_changes.py $start_def $eco_dir/final.def >@ stdout 2>@ stderr
