# Pad and bond list

set odb_file [expr {[info exists ::env(PAD_LIST_ODB)] ? $::env(PAD_LIST_ODB) : "$::env(FLOW_DIR)/final.odb"}]
set list_file [expr {[info exists ::env(PAD_LIST_FILE)] ? $::env(PAD_LIST_FILE) : "$::env(FLOW_DIR)/views/$::env(DESIGN_NAME).pads.txt"}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc um {value} {
    return [format %.3f [expr {double($value) / 1000}]]
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts "Reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set die [$block getDieArea]
if {[$block getDbUnitsPerMicron] != 1000} {
    error "database unit is [$block getDbUnitsPerMicron] per um, expected 1000"
}

# Find the pad cells and the bond pads
set pads {}
set bonds {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        lappend pads $inst
    } elseif {$type eq "COVER"} {
        lappend bonds $inst
    }
}
puts "[llength $pads] pad cells, [llength $bonds] bond pads"

# Give each pad its side and its bond pad
# The side is the die edge nearest to the pad cell. The bond pad is the one
# whose outline abuts the pad cell's outer edge.
set rows {}
foreach pad $pads {
    set box [$pad getBBox]
    set gaps [dict create \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set matched {}
    foreach bond $bonds {
        set outline [$bond getBBox]
        if {[$outline xMax] >= [$box xMin] && [$outline xMin] <= [$box xMax] &&
            [$outline yMax] >= [$box yMin] && [$outline yMin] <= [$box yMax]} {
            lappend matched $bond
        }
    }
    if {[llength $matched] != 1} {
        fail "[$pad getName] touches [llength $matched] bond pads"
        continue
    }
    set bond [lindex $matched 0]
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL"} {
        fail "the bond pad [$bond getName] of [$pad getName] is on no net"
        continue
    }
    set signal [$net getName]

    # Check that the pad cell joins the same net
    set joined 0
    foreach iterm [$pad getITerms] {
        if {[$iterm getNet] eq $net} {
            set joined 1
        }
    }
    if {!$joined} {
        fail "[$pad getName] has no pin on $signal, the net of its bond pad"
    }
    if {[$block findBTerm $signal] eq "NULL"} {
        fail "$signal of [$pad getName] is no chip port"
    }
    lassign [centre $box] pad_x pad_y
    lassign [centre [$bond getBBox]] bond_x bond_y
    set order [expr {$side in {south north} ? $pad_x : $pad_y}]
    lappend rows [list $side $order [$pad getName] [[$pad getMaster] getName] $signal $pad_x $pad_y $bond_x $bond_y]
}

# Check that every bond pad has a pad cell
if {[llength $rows] != [llength $bonds]} {
    fail "[llength $bonds] bond pads for [llength $rows] matched pad cells"
}

# Write the table
# South and north run west to east, west and east south to north.
file mkdir [file dirname $list_file]
set out [open $list_file w]
puts $out "# $::env(DESIGN_NAME) pads and bond pads, centres in um from the die origin"
puts $out [format "%-6s %3s  %-22s %-20s %-14s %10s %10s %10s %10s" \
    Side Pos Pad Cell Signal Pad_x Pad_y Bond_x Bond_y]
foreach side {south west north east} {
    set entries [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $side]]
    set position 0
    foreach entry $entries {
        lassign $entry side order name cell signal pad_x pad_y bond_x bond_y
        incr position
        puts $out [format "%-6s %3d  %-22s %-20s %-14s %10s %10s %10s %10s" \
            $side $position $name $cell $signal [um $pad_x] [um $pad_y] [um $bond_x] [um $bond_y]]
    }
    puts "$side: $position pads"
}
close $out
puts "Wrote $list_file with [llength $rows] pads"

if {$failures > 0} {
    error "$failures pad list checks failed"
}
puts "Pad list passed"
