# Cell count per unit from the hierarchical synthesis report

lassign $argv stat_file rst_file lanes
if {$rst_file eq "" || $lanes eq ""} {
    puts stderr "usage: tclsh synth_cells.tcl synth_stat.txt synth_cells.rst LANES"
    exit 2
}
puts "Reading $stat_file"
set channel [open $stat_file]
set lines [split [read $channel] \n]
close $channel

# Sum the local cells of every module into the unit it sits under
# Synthesis names each module copy after its instance path, for example
# mp_est$jialing_chip.u_core.u_mp_est, so the path gives the unit.
set unit ""
set in_cells 0
set modules 0
foreach line $lines {
    if {[regexp {^=== (.+) ===} $line -> module]} {
        if {$module eq "design hierarchy"} {
            break
        }
        incr modules
        set in_cells 0
        if {$module eq "jialing_chip"} {
            set unit "pads"
        } elseif {[regexp {\$jialing_chip\.u_core\.([^.]+)} $module -> instance]} {
            set unit $instance
        } elseif {[regexp {\$jialing_chip\.u_core$} $module]} {
            set unit "u_core"
        } else {
            puts stderr "unexpected module $module"
            exit 1
        }
        foreach key {cells buffers flops area} {
            if {![info exists total($unit,$key)]} {
                set total($unit,$key) 0
            }
        }
        continue
    }
    if {[regexp {^\s+\d+\s+\S+\s+cells$} $line]} {
        set in_cells 1
        continue
    }
    if {!$in_cells} {
        continue
    }
    if {![regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area cell]} {
        set in_cells 0
        continue
    }
    if {![string match sg13g2_* $cell] || [string match sg13g2_IOPad* $cell]} {
        continue
    }
    if {[string match sg13g2_buf_* $cell]} {
        incr total($unit,buffers) $count
        continue
    }
    incr total($unit,cells) $count
    set total($unit,area) [expr {$total($unit,area) + $area}]
    if {[regexp {^sg13g2_(dfr|sdf|dll|dlh)} $cell]} {
        incr total($unit,flops) $count
    }
}
if {$modules == 0} {
    puts stderr "no module sections in $stat_file"
    exit 1
}

# Order the units by size
set units {}
foreach key [array names total *,cells] {
    set name [lindex [split $key ,] 0]
    if {$name ne "pads"} {
        lappend units [list $name $total($name,cells)]
    }
}
set units [lsort -integer -decreasing -index 1 $units]

# Write the table
set out [open $rst_file w]
puts $out "Synthesis cell count"
puts $out "===================="
puts $out ""
puts $out "Standard cells of \`\`jialing_chip\`\` per unit of \`\`u_core\`\` after synthesis at"
puts $out "\`\`LANES\`\` = $lanes. Buffers that synthesis inserts are counted apart,"
puts $out "because the floorplan stage removes them. Area is in square micrometres."
puts $out "The row \`\`u_core\`\` holds the logic of the core module itself."
puts $out ""
puts $out ".. list-table::"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Unit"
puts $out "     - Cells"
puts $out "     - Flip-flops"
puts $out "     - Area"
puts $out "     - Buffers"
set sum_cells 0
set sum_flops 0
set sum_area 0.0
set sum_buffers 0
foreach entry $units {
    set name [lindex $entry 0]
    puts $out "   * - $name"
    puts $out "     - $total($name,cells)"
    puts $out "     - $total($name,flops)"
    puts $out "     - [format %.0f $total($name,area)]"
    puts $out "     - $total($name,buffers)"
    incr sum_cells $total($name,cells)
    incr sum_flops $total($name,flops)
    set sum_area [expr {$sum_area + $total($name,area)}]
    incr sum_buffers $total($name,buffers)
}
puts $out "   * - Total"
puts $out "     - $sum_cells"
puts $out "     - $sum_flops"
puts $out "     - [format %.0f $sum_area]"
puts $out "     - $sum_buffers"
close $out
puts "Total $sum_cells cells and $sum_buffers buffers in [llength $units] units, written to $rst_file"
