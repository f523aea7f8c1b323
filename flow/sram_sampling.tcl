# SRAM sampling delay

# Read the SRAM sampling delay from the Liberty
# The macro samples A_DIN midway between its setup and hold limits. The rise
# constraints at the smallest data slew are taken, one value per clock slew.
proc sampling_table {master corner} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set start [string first "cell($master)" $text]
        if {$start >= 0} {
            break
        }
    }
    if {$start < 0} {
        error "no Liberty cell $master at the $corner corner"
    }
    set start [string first "bus(A_DIN)" $text $start]
    set end [string first "pin(A_BIST_EN)" $text $start]
    set bus [string range $text $start $end]
    set tables {}
    regsub -all {timing\s*\(\s*\)} $bus \x01 bus
    foreach group [lrange [split $bus \x01] 1 end] {
        if {![regexp {timing_type\s*:\s*(setup_rising|hold_rising)} $group -> type]} {
            continue
        }
        regexp {rise_constraint.*?index_1\s*\(\s*"([^"]*)"} $group -> slews
        regexp {rise_constraint.*?values\s*\(([^)]*)\)} $group -> rows
        set first {}
        foreach row [regexp -all -inline {"[^"]*"} $rows] {
            lappend first [lindex [split [string trim $row \"] ,] 0]
        }
        dict set tables $type [list [split $slews ,] $first]
    }
    if {[dict size $tables] != 2} {
        error "no A_DIN setup and hold tables in $master at the $corner corner"
    }
    lassign [dict get $tables setup_rising] slews setup
    set hold [lindex [dict get $tables hold_rising] 1]
    set delays {}
    foreach s $setup h $hold {
        lappend delays [format %.4f [expr {($h - $s) / 2.0}]]
    }
    return [list $slews $delays]
}

proc interpolate {table x} {
    lassign $table xs ys
    if {$x <= [lindex $xs 0]} {
        return [lindex $ys 0]
    }
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set x1 [lindex $xs $i]
        if {$x <= $x1 || $i == [llength $xs] - 1} {
            set x0 [lindex $xs [expr {$i - 1}]]
            set y0 [lindex $ys [expr {$i - 1}]]
            set y1 [lindex $ys $i]
            return [expr {$y0 + ($y1 - $y0) * (min($x, $x1) - $x0) / ($x1 - $x0)}]
        }
    }
}
