# Scan chain stitching

read_db $::env(FLOW_DIR)/6_2_place.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set band [expr {int(40.0 * $dbu)}]

# Find the chain ports
proc pad_net {block pad pin} {
    set inst [$block findInst $pad]
    if {$inst eq "NULL"} {
        error "no pad $pad"
    }
    return [[$inst findITerm $pin] getNet]
}

# Sort the scan flops by clock branch
# The muxed front-end and SPI domains run on core_clk in shift mode, but behind
# their own muxes and trees, so each is a branch of its own.
set branch_of_net [dict create u_core/fe_clk_int fe u_core/spi_clk_int spi]
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    set name [$clock getName]
    set branch [expr {[dict exists $branch_of_net $name] ? [dict get $branch_of_net $name] : "core"}]
    dict set flops $inst [list $branch $clock]
}
puts "[dict size $flops] scan flops"

# Keep each synchronizer's first stage ahead of its second
# A first stage must only feed its own second stage, so it never ends a chain
# and never drives another flop's scan input.
set first_stages {}
set partner {}
dict for {inst info} $flops {
    if {![string match {*/stage1$*} [$inst getName]]} {
        continue
    }
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [dict exists $flops $other] && [[$iterm getMTerm] getName] eq "D"} {
            set next $other
        }
    }
    if {$next eq ""} {
        error "no second stage after [$inst getName]"
    }
    dict set partner $inst $next
    dict set partner $next $inst
    lappend first_stages $inst
}
puts "[llength $first_stages] synchronizer first stages kept with their second stages"

# Order each branch along a serpentine of 40 um bands
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}
set ordered {}
foreach branch {fe spi core} {
    set members {}
    dict for {inst info} $flops {
        if {[lindex $info 0] eq $branch && !([dict exists $partner $inst] && $inst ni $first_stages)} {
            lappend members $inst
        }
    }
    set units {}
    foreach inst [serpentine $members $band] {
        lappend units $inst
        if {$inst in $first_stages} {
            lappend units [dict get $partner $inst]
        }
    }
    dict set ordered $branch $units
}

# Start chain 0 with the front-end flops and chain 1 with the SPI flops
# Each muxed branch then meets only core_clk flops, so every lockup latch sits
# on a hop that shift mode times and functional mode never uses.
set core [dict get $ordered core]
set fill [expr {([dict size $flops] + $chain_count - 1) / $chain_count - [llength [dict get $ordered fe]]}]
if {[lindex $core [expr {$fill - 1}]] in $first_stages} {
    incr fill
}
set sequence [concat [dict get $ordered fe] [lrange $core 0 [expr {$fill - 1}]] \
    [dict get $ordered spi] [lrange $core $fill end]]

# Cut the sequence into balanced chains
# A cut between a synchronizer's stages moves the pair ahead of the flop
# before it, which then starts the next chain.
set total [llength $sequence]
set cuts {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
    set end [expr {$start + $length}]
    if {$end < $total && [lindex $sequence [expr {$end - 1}]] in $first_stages} {
        set before [lindex $sequence [expr {$end - 2}]]
        if {[dict exists $partner $before]} {
            error "cannot move the synchronizer pair at chain end $chain"
        }
        set pair [lrange $sequence [expr {$end - 1}] $end]
        set sequence [lreplace $sequence [expr {$end - 2}] $end {*}$pair $before]
    }
    lappend cuts [list $start $end]
    set start $end
}

# Make a lockup latch clocked by the launching branch
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
proc add_lockup {block name from latch_master tie_master} {
    lassign [$from getLocation] x y
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set high [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect [[$from findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    return [list $latch $out]
}

# Stitch the chains
file mkdir $::env(REPORT_DIR)
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [lindex $cuts $chain] start end
    set members [lrange $sequence $start [expr {$end - 1}]]
    set scan_in [pad_net $block u_pad_scan_in_$chain p2c]
    set scan_out [pad_net $block u_pad_scan_out_$chain c2p]

    set lines {}
    set latches 0
    set previous ""
    set data $scan_in
    set position 0
    set first_data [[lindex $members 0] findITerm SCD]
    foreach inst $members {
        lassign [dict get $flops $inst] branch clock
        if {$previous ne "" && [lindex [dict get $flops $previous] 0] ne $branch} {
            set name scan_lockup_${chain}_$position
            lassign [add_lockup $block $name $previous $latch_master $tie_master] latch data
            lappend lines "$chain $position latch $name [[[$previous findITerm CLK] getNet] getName]"
            incr position
            incr latches
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $data
        lappend lines "$chain $position flop [$inst getName] [$clock getName]"
        incr position
        set data [[$inst findITerm Q] getNet]
        set previous $inst
    }

    # Hand the chain's end to the test-mode gate of scan_out
    # Placement buffered scan_in on its way to that gate. The buffers go, and
    # scan_in then feeds the first flop alone.
    set net $scan_in
    set gate_input ""
    set buffers {}
    while {$gate_input eq ""} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && $iterm ne $first_data} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "scan_in\[$chain\] reaches [llength $loads] loads on [$net getName]"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            set net [[$inst findITerm X] getNet]
        } else {
            set gate_input $load
        }
    }
    $gate_input disconnect
    $gate_input connect $data
    foreach inst $buffers {
        set out [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        if {[llength [$out getITerms]] == 0} {
            odb::dbNet_destroy $out
        }
    }

    puts $report "chain $chain [llength $members] $latches [$scan_in getName] scan_out\[$chain\]"
    puts $report [join $lines \n]
    puts "Chain $chain: [llength $members] flops, $latches lockup latches, [$scan_in getName] to scan_out\[$chain\]"
}
close $report

# Legalize the latches and buffer the new scan nets
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH)
detailed_placement
check_placement -verbose

# Join the new cells to the grid
global_connect
check_supply_pins $block

write_db $::env(FLOW_DIR)/7_scan.odb
write_verilog $::env(FLOW_DIR)/7_scan.v
