# Clock-pin slew at the typical corner

# Sign-off holds every register clock pin to 150 ps at the typical corner,
# which the flow's own sessions (slow and fast) do not load. This session
# reads a database and its SPEF at the typical corner in the mode
# CLOCK_SLEW_MODE, with that mode's constraints CLOCK_SLEW_SDC, and writes each register clock pin (flop, latch or SRAM)
# whose slew exceeds CLOCK_SLEW_LIMIT (ns), with that slew, to CLOCK_SLEW_OUT.
read_db $::env(CLOCK_SLEW_ODB)
define_corners typical
foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty -corner typical $lib
}
set mode $::env(CLOCK_SLEW_MODE)
set limit $::env(CLOCK_SLEW_LIMIT)
read_sdc $::env(CLOCK_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner typical $::env(CLOCK_SLEW_SPEF)

set checked 0
set over {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    incr checked
    if {$slew > $limit} {
        lappend over [format "%s %.4f" [get_full_name $pin] $slew]
    }
}
if {$checked == 0} {
    error "clock slew: no register clock pin found"
}
set channel [open $::env(CLOCK_SLEW_OUT) w]
puts -nonewline $channel [join $over \n]
close $channel
puts [format "Clock slew: %d of %d register clock pins above %.3f ns at the typical corner in %s mode" \
    [llength $over] $checked $limit $mode]
