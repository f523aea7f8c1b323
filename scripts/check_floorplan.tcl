# Floorplan and scan check

set placed_odb $::env(CHECK_ODB)
set floorplan_odb $::env(CHECK_FLOORPLAN_ODB)
set limits_file $::env(CHECK_LIMITS)
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc pass {message} {
    puts "ok: $message"
}

proc input_pad {block port} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} {
            return [$iterm getInst]
        }
    }
    error "no input pad on $port"
}

proc um {value} {
    return [format %.2f [expr {double($value) / 1000}]]
}

# Read the placed design
puts "Reading $placed_odb"
read_db $placed_odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set dbu [$block getDbUnitsPerMicron]
if {$dbu != 1000} {
    fail "database unit is $dbu per um, expected 1000"
}

# Utilization at the floorplan
puts "Reading $floorplan_odb"
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE BLOCK}} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
    fail [format "utilization at the floorplan is %.1f%%, target %s%%" $utilization $::env(CORE_UTILIZATION)]
} else {
    pass [format "utilization at the floorplan is %.1f%% (target %s%%)" $utilization $::env(CORE_UTILIZATION)]
}

# Find the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    if {[regexp {hist_b(\d)_p(\d)} [$inst getName] -> bank pair]} {
        set hist($bank,$pair) $inst
    } elseif {[regexp {plist_(\d)} [$inst getName] -> list]} {
        set plist($list) $inst
    } else {
        fail "unexpected macro [$inst getName]"
    }
}
if {[array size hist] != 8 || [array size plist] != 2} {
    fail "found [array size hist] history and [array size plist] path list macros, expected 8 and 2"
    puts "$failures checks failed"
    exit 1
}

# Macro orientation, column and stacking
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [expr {round($::env(PIN_CHANNEL) * $dbu)}]
foreach {side first second list} {west 0 1 0 east 2 3 1} {
    set stack [list $plist($list) R0 $hist(0,$first) MX $hist(1,$first) R0 $hist(0,$second) MX $hist(1,$second) R0]
    set gaps [list $halo $channel $halo $channel]
    set below ""
    set index 0
    set before $failures
    foreach {inst orient} $stack {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], expected $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "$name is [$inst getPlacementStatus], expected fixed"
        }
        if {$side eq "west" && [$box xMin] != [$core xMin]} {
            fail "$name is not flush with the west core edge"
        }
        if {$side eq "east" && [$core xMax] - [$box xMax] >= $site_width} {
            fail "$name is not flush with the east core edge"
        }
        if {$below ne ""} {
            set gap [expr {[$box yMin] - [[$below getBBox] yMax]}]
            set need [lindex $gaps [expr {$index - 1}]]
            if {$gap < $need} {
                fail "[um $gap] um between [$below getName] and $name, expected [um $need] um"
            }
        }
        set below $inst
        incr index
    }
    if {$failures == $before} {
        pass "$side column in order, orientation and spacing"
    }
}

# Clock pad facing a pin channel or halo
set clock_pad [input_pad $block core_clk]
set clock_box [$clock_pad getBBox]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set faced 0
foreach {lower upper} [list $plist(0) $hist(0,0) $hist(0,0) $hist(1,0) $hist(1,0) $hist(0,1) $hist(0,1) $hist(1,1)] {
    if {$clock_y > [[$lower getBBox] yMax] && $clock_y < [[$upper getBBox] yMin]} {
        set faced 1
    }
}
if {$faced} {
    pass "core_clk pad faces a gap of the west column"
} else {
    fail "core_clk pad at y = [um $clock_y] um faces a macro"
}

# Keep-outs
# Every halo gap and the spine side of each column must be blocked, and no
# standard cell may sit over a macro or a blockage.
set keepouts {}
foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {!($density > 0.0 && $density < 100.0) && ![$blockage isSoft]} {
        lappend keepouts [$blockage getBBox]
    }
}
proc covered {x1 y1 x2 y2 boxes} {
    foreach box $boxes {
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            return 1
        }
    }
    return 0
}
foreach {lower upper} [list $plist(0) $hist(0,0) $hist(1,0) $hist(0,1) $plist(1) $hist(0,2) $hist(1,2) $hist(0,3)] {
    set low [$lower getBBox]
    set high [$upper getBBox]
    if {![covered [$low xMin] [$low yMax] [$low xMax] [$high yMin] $keepouts]} {
        fail "halo between [$lower getName] and [$upper getName] is not blocked"
    }
}
set side_halo [expr {round($::env(MACRO_SIDE_HALO) * $dbu)}]
set west_box [$hist(0,0) getBBox]
set east_box [$hist(0,2) getBBox]
set top [[$hist(1,1) getBBox] yMax]
set bottom [[$plist(0) getBBox] yMin]
if {![covered [$west_box xMax] $bottom [expr {[$west_box xMax] + $side_halo}] $top $keepouts] ||
    ![covered [expr {[$east_box xMin] - $side_halo}] $bottom [$east_box xMin] $top $keepouts]} {
    fail "the spine side of a column is not blocked"
}
set macro_boxes {}
foreach key [array names hist] {
    lappend macro_boxes [$hist($key) getBBox]
}
lappend macro_boxes [$plist(0) getBBox] [$plist(1) getBBox]
proc inside {x y boxes} {
    foreach box $boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set over_macro 0
set over_keepout 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr over_macro [inside $x $y $macro_boxes]
    incr over_keepout [inside $x $y $keepouts]
}
if {$over_macro + $over_keepout > 0} {
    fail "$over_macro standard cells sit over a macro and $over_keepout over a keep-out"
} else {
    pass "[llength $keepouts] keep-outs in place, no cell over a macro or keep-out"
}

# Pad sides and order
# South runs west to east, west and east south to north, north west to east.
set expected(south) {
    fe_clk fe_frame fe_valid fe_data[7] fe_data[6] fe_data[5] fe_data[4] fe_data[3] fe_data[2] fe_data[1] fe_data[0]
    IOVDD IOVSS out_data[0] out_data[1] out_data[2] out_data[3] out_data[4] out_data[5] out_data[6] out_data[7]
    out_valid out_clk
}
set expected(west) {core_clk rst_n test_mode scan_en spi_sck spi_cs_n spi_mosi spi_miso VDD VDD VDD VSS VSS VSS IOVDD IOVSS}
set expected(north) {scan_in[0] scan_in[1] scan_in[2] scan_in[3] irq VDD VDD VSS VSS IOVDD IOVDD IOVSS IOVSS}
set expected(east) {scan_out[0] scan_out[1] scan_out[2] scan_out[3] VDD VDD VDD VSS VSS VSS IOVDD IOVDD IOVSS IOVSS}
set supply(sg13g2_IOPadVdd) VDD
set supply(sg13g2_IOPadVss) VSS
set supply(sg13g2_IOPadIOVdd) IOVDD
set supply(sg13g2_IOPadIOVss) IOVSS
foreach side {south west north east} {
    set pads($side) {}
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} {
        set side south
        set position [$box xMin]
    } elseif {[$box yMin] >= [$core yMax]} {
        set side north
        set position [$box xMin]
    } elseif {[$box xMax] <= [$core xMin]} {
        set side west
        set position [$box yMin]
    } else {
        set side east
        set position [$box yMin]
    }
    if {[info exists supply($master)]} {
        set signal $supply($master)
    } else {
        set pad_net [[$inst findITerm pad] getNet]
        set bterm [lindex [$pad_net getBTerms] 0]
        set signal [$bterm getName]
        # The bond pad terminal must lie between the pad cell and the die edge
        set pin [$bterm getBBox]
        switch $side {
            south {set outward [expr {[$pin yMax] <= [$box yMin]}]}
            north {set outward [expr {[$pin yMin] >= [$box yMax]}]}
            west {set outward [expr {[$pin xMax] <= [$box xMin]}]}
            east {set outward [expr {[$pin xMin] >= [$box xMax]}]}
        }
        if {!$outward} {
            fail "the pin of $signal does not face the $side die edge"
        }
    }
    lappend pads($side) [list $position $signal]
}
foreach side {south west north east} {
    set order {}
    foreach entry [lsort -integer -index 0 $pads($side)] {
        lappend order [lindex $entry 1]
    }
    if {$side eq "south"} {
        set match [expr {$order eq [list {*}$expected(south)]}]
        if {!$match} {
            fail "south pad order is $order"
        }
    } elseif {[lsort $order] ne [lsort $expected($side)]} {
        fail "$side pads are $order, expected [lsort $expected($side)]"
    } else {
        set match 1
    }
    if {$side eq "west"} {
        set index [lsearch $order core_clk]
        set above [expr {[llength $order] - $index - 1}]
        if {abs($index - $above) > 1} {
            fail "core_clk has $index pads below and $above above"
        }
    }
    if {$match} {
        pass "$side side holds its [llength $order] pads in place"
    }
}

# Scan flops
set scan_flops 0
set plain_flops {}
set open_scan 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
        set scan_data [[$inst findITerm SCD] getNet]
        set scan_select [[$inst findITerm SCE] getNet]
        if {$scan_data eq "NULL" || $scan_select eq "NULL"} {
            incr open_scan
        }
    } elseif {[string match sg13g2_dfr* $name] || [string match sg13g2_dfb* $name]} {
        lappend plain_flops [$inst getName]
    }
}
if {$scan_flops == 0} {
    fail "no scan flops"
} elseif {[llength $plain_flops] > 0} {
    fail "[llength $plain_flops] flops have no scan input, for example [lindex $plain_flops 0]"
} elseif {$open_scan > 0} {
    fail "$open_scan scan flops have an open scan input or enable"
} else {
    pass "$scan_flops scan flops, each with its scan input and enable connected"
}

# Routing and supply layers against the locked limits
set channel_file [open $limits_file]
set limits [read $channel_file]
close $channel_file
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    fail "no routing limits in $limits_file"
    set top_layer ""
    set top_supply_layer ""
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer || $lowest < 1} {
    fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), the limit is Metal1 to $top_layer"
}
if {[lindex $::env(SUPPLY_LAYERS) end] ne $top_supply_layer} {
    fail "supply layers are $::env(SUPPLY_LAYERS), the limit is $top_supply_layer"
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$grid eq "NULL"} {
        fail "no tracks on $name"
        continue
    }
    set step_x [lindex [$grid getGridPatternX 0] 2]
    set step_y [lindex [$grid getGridPatternY 0] 2]
    if {$step_x != 480 || $step_y != 420} {
        fail "tracks on $name step [um $step_x] by [um $step_y] um, expected 0.48 by 0.42 um"
    }
}
# Supply shapes are straps on the top metals, rails on Metal1 and the small
# landing pads that pdngen adds in its via stacks.
set stray_supply 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                set shape [$box getWireShapeType]
                if {$layer in $::env(SUPPLY_LAYERS)} {
                    continue
                }
                if {$layer eq "Metal1" && $shape eq "FOLLOWPIN"} {
                    continue
                }
                if {$shape eq "DRCFILL" && max([$box getDX], [$box getDY]) <= 20 * $dbu} {
                    continue
                }
                incr stray_supply
            }
        }
    }
}
if {$stray_supply > 0} {
    fail "$stray_supply supply shapes lie outside the cell rails and $::env(SUPPLY_LAYERS)"
} else {
    pass "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), supply straps on $::env(SUPPLY_LAYERS) and rails on Metal1"
}

if {$failures > 0} {
    puts "$failures checks failed"
    exit 1
}
puts "Floorplan check passed"
