# Floorplan

read_db $::env(FLOW_DIR)/1_synth.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give each tied pin its own tie cell
# This comes ahead of buffer removal, which would otherwise leave one tie
# cell driving the loads of several buffers.
foreach {tie_cell tie_pin} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
    set tie_lib [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
    repair_tie_fanout $tie_lib/$tie_cell/$tie_pin
}

# Drop synthesis buffers
remove_buffers

# Swap flops for scan flops
# This must come before the power grid, because scan_replace crashes on IHP
# once the grid exists. Doing it here also lets the core size count scan flops.
set_dft_config -max_chains 4
scan_replace

# Tie the scan pins until the chains are stitched
# Each scan input is looped from the flop's own output and each scan enable
# joins scan_en, so that no input floats and every endpoint stays timed.
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "PAD_INPUT"} {
        set scan_enable [[[$iterm getInst] findITerm p2c] getNet]
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scan_flops
}
puts "$scan_flops scan flops, scan enable on [$scan_enable getName]"

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch [$master getType] {
        CORE {set cell_area [expr {$cell_area + $area}]}
        BLOCK {set macro_area [expr {$macro_area + $area}]}
    }
}

# Find the row height
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} {
        break
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]

# Fit the core rows inside the pad ring
# The core's lower edge is raised onto the row grid, because rows count from
# the die origin.
set margin [expr {$::env(SEAL_RING) + $::env(BOND_PAD) + $::env(PAD_DEPTH) + $::env(CORE_RING_SPACE)}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set rows [expr {int(floor(($die_height - $margin - $core_bottom) / $row_height))}]
set core_top [expr {$core_bottom + $rows * $row_height}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f x %.0f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width [expr {$core_top - $core_bottom}] $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * ($core_top - $core_bottom))}]]

# Create the die, core and rows
initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $core_bottom [expr {$margin + $core_width}] $core_top] \
    -site CoreSite

# Lay tracks on the cells' own grid
# The platform's tracks miss the cell pins, so every routing layer gets a
# 0.48 um pitch in x and 0.42 um in y, counted from the core origin.
set x_offset [expr {fmod($margin, 0.48)}]
set y_offset [expr {fmod($core_bottom, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

write_db $::env(FLOW_DIR)/2_floorplan.odb
