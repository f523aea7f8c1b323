# Hold buffer share of the standard-cell area

set odb [expr {[info exists ::env(HOLD_ODB)] ? $::env(HOLD_ODB) : "$::env(FLOW_DIR)/final.odb"}]
set report [expr {[info exists ::env(HOLD_REPORT)] ? $::env(HOLD_REPORT) : "$::env(REPORT_DIR)/hold_share.txt"}]
set list_file [expr {[info exists ::env(HOLD_LIST)] ? $::env(HOLD_LIST) : "$::env(REPORT_DIR)/hold_buffers.txt"}]
set limit 8.0
set failures {}
set lines {}

proc out {text} {
    global lines
    lappend lines $text
}

proc fail {message} {
    global failures
    lappend failures $message
    puts "hold share: FAIL $message"
}

out "Hold buffers of $::env(DESIGN_NAME) in $odb"
out ""

# Read the list from the hold repair
set listed {}
if {[file exists $list_file]} {
    set channel [open $list_file]
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {$name ne "" && ![string match "#*" $name]} {
            dict set listed $name 1
        }
    }
    close $channel
    puts "hold share: [dict size $listed] names in $list_file"
} else {
    puts "hold share: no list $list_file"
}

# Read the design
puts "hold share: reading $odb"
if {[catch {read_db $odb} message]} {
    fail "cannot read $odb: $message"
} else {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Sort the instances by class
    # repair_timing -hold names each buffer that it inserts hold<n> under the
    # parent's hierarchy, and later stages keep the name when they move or
    # resize it. Cells in the list or with such a name count as hold buffers.
    set classes {
        CORE standard CORE_TIEHIGH standard CORE_TIELOW standard CORE_FEEDTHRU standard
        CORE_SPACER "filler or decap" CORE_WELLTAP tap CORE_ANTENNACELL "antenna diode"
        ENDCAP endcap ENDCAP_PRE endcap ENDCAP_POST endcap BLOCK macro
    }
    set area {}
    set count {}
    set named 0
    set present 0
    set hold_area 0.0
    set hold_masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type [$master getType]
        if {[dict exists $classes $type]} {
            set class [dict get $classes $type]
        } elseif {[string match PAD* $type] || [string match COVER* $type]} {
            set class "pad or bond pad"
        } else {
            set class "other ($type)"
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        dict incr count $class
        if {![dict exists $area $class]} {
            dict set area $class 0.0
        }
        dict set area $class [expr {[dict get $area $class] + $cell_area}]
        set name [$inst getName]
        set by_name [expr {$class eq "standard" && [regexp {^hold[0-9]+$} [lindex [split $name /] end]]}]
        set by_list [dict exists $listed $name]
        incr named $by_name
        incr present $by_list
        if {$by_name || $by_list} {
            set hold_area [expr {$hold_area + $cell_area}]
            dict lappend hold_masters [$master getName] $cell_area
        }
    }

    # Area by class
    out "Standard-cell area counts every cell with a function: logic, flops,"
    out "latches, clock buffers, gates and muxes, repair and hold buffers and tie"
    out "cells. Macros, pads, bond pads, fillers, decaps, taps, endcaps and antenna"
    out "diodes are left out."
    out ""
    out [format "%-24s %8s %14s" class cells "area (um2)"]
    foreach class [lsort [dict keys $count]] {
        out [format "%-24s %8d %14.1f" $class [dict get $count $class] [dict get $area $class]]
    }
    out ""

    # Identify the hold buffers
    if {[file exists $list_file]} {
        out "$list_file names [dict size $listed] cells, of which $present are in the database."
    } else {
        out "No list $list_file was found."
    }
    out "$named standard cells are named hold<n>."
    if {![file exists $list_file] && $named == 0} {
        fail "nothing identifies hold buffers: no list and no cell named hold<n>"
    }

    # List the masters
    # Only the kit's buffers and delay cells can be hold buffers, so any other
    # master means a wrong list or a name clash.
    out ""
    out [format "%-24s %8s %14s" master cells "area (um2)"]
    set hold_cells 0
    foreach master [lsort [dict keys $hold_masters]] {
        set areas [dict get $hold_masters $master]
        incr hold_cells [llength $areas]
        out [format "%-24s %8d %14.1f" $master [llength $areas] [tcl::mathop::+ {*}$areas]]
        if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
            fail "[llength $areas] hold buffers are $master, which is no buffer or delay cell"
        }
    }

    # Work out the share
    set standard_area [expr {[dict exists $area standard] ? [dict get $area standard] : 0.0}]
    if {$standard_area <= 0.0} {
        fail "the database holds no standard cells"
    } else {
        set share [expr {100.0 * $hold_area / $standard_area}]
        out ""
        out [format "Hold buffers: %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
            $hold_cells $hold_area $standard_area $share $limit]
        puts "hold share: [lindex $lines end]"
        if {$share >= $limit} {
            fail [format "hold buffers take %.2f%% of the standard-cell area, limit %.1f%%" $share $limit]
        }
    }
}

# Write the verdict
out ""
foreach message $failures {
    out "FAIL: $message"
}
set verdict [expr {[llength $failures] == 0 ? "HOLD SHARE PASS" : "HOLD SHARE FAIL"}]
out $verdict
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts "hold share: wrote $report"
puts $verdict
if {[llength $failures] > 0} {
    exit 1
}
