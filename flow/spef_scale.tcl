# Corner SPEF

# Copy a SPEF with its capacitance unit scaled. Sign-off scales the nominal
# extraction the same way, so only the header's *C_UNIT line differs.
proc write_scaled_spef {nominal scaled factor} {
    set in [open $nominal]
    set out [open $scaled.tmp w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [format %g [expr {$value * $factor}]] $unit"
            set found 1
            break
        }
        if {[string match "\*NAME_MAP*" $line] || [string match "\*D_NET *" $line]} {
            break
        }
        puts $out $line
    }
    if {!$found} {
        close $in
        close $out
        file delete $scaled.tmp
        error "$nominal has no *C_UNIT line in its header"
    }
    fcopy $in $out
    close $in
    close $out
    file rename -force $scaled.tmp $scaled
}

# Read a scaled copy of a SPEF at each corner of the session
proc read_spef_corners {spef_file} {
    foreach corner $::env(CORNERS) {
        set factor $::env(RC_SCALE_[string toupper $corner])
        set corner_file [file rootname $spef_file]_$corner.spef
        write_scaled_spef $spef_file $corner_file $factor
        read_spef -corner $corner $corner_file
        puts "Read $corner_file at the $corner corner, capacitance scaled by $factor"
    }
}
