# Pad ring

read_db $::env(FLOW_DIR)/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Pad order, south and north west to east, west and east south to north
set pads(IO_SOUTH) {
    u_pad_fe_clk u_pad_fe_frame u_pad_fe_valid
    u_pad_fe_data_7 u_pad_fe_data_6 u_pad_fe_data_5 u_pad_fe_data_4
    u_pad_fe_data_3 u_pad_fe_data_2 u_pad_fe_data_1 u_pad_fe_data_0
    u_pad_iovdd_south u_pad_iovss_south
    u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
    u_pad_out_data_4 u_pad_out_data_5 u_pad_out_data_6 u_pad_out_data_7
    u_pad_out_valid u_pad_out_clk
}
set pads(IO_WEST) {
    u_pad_vss_west_0 u_pad_vdd_west_0 u_pad_spi_miso u_pad_iovdd_west
    u_pad_iovss_west u_pad_spi_mosi u_pad_spi_cs_n u_pad_vdd_west_1
    u_pad_core_clk
    u_pad_vss_west_1 u_pad_spi_sck u_pad_rst_n u_pad_test_mode
    u_pad_scan_en u_pad_vdd_west_2 u_pad_vss_west_2
}
set pads(IO_NORTH) {
    u_pad_vdd_north_0 u_pad_vss_north_0 u_pad_scan_in_0 u_pad_scan_in_1
    u_pad_iovdd_north_0 u_pad_iovss_north_0 u_pad_irq u_pad_iovss_north_1
    u_pad_iovdd_north_1 u_pad_scan_in_2 u_pad_scan_in_3 u_pad_vss_north_1
    u_pad_vdd_north_1
}
set pads(IO_EAST) {
    u_pad_vss_east_0 u_pad_vdd_east_0 u_pad_scan_out_0 u_pad_iovdd_east_0
    u_pad_iovss_east_0 u_pad_scan_out_1 u_pad_vdd_east_1 u_pad_vss_east_1
    u_pad_scan_out_2 u_pad_iovss_east_1 u_pad_iovdd_east_1 u_pad_scan_out_3
    u_pad_vdd_east_2 u_pad_vss_east_2
}

# Check that the lists hold every pad exactly once
set listed [concat $pads(IO_SOUTH) $pads(IO_WEST) $pads(IO_NORTH) $pads(IO_EAST)]
set present {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend present [$inst getName]
    }
}
if {[lsort $listed] ne [lsort -unique $listed] || [lsort $listed] ne [lsort $present]} {
    error "pad lists and netlist disagree: listed [llength $listed], in netlist [llength $present]"
}

# Make the I/O rows
# The rows stand inside the seal ring and the bond pads.
set ring_offset [expr {$::env(SEAL_RING) + $::env(BOND_PAD)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(PAD_DEPTH)
make_fake_io_site -name IOLibCSite -width $::env(PAD_DEPTH) -height $::env(PAD_DEPTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $ring_offset

# Place each side at an even pitch
# The south row is full at the 90 um pitch and sets the die width. The other
# sides spread their pads over the row at the widest whole-micron pitch.
set row_start [expr {$ring_offset + $::env(PAD_DEPTH)}]
foreach row {IO_SOUTH IO_NORTH IO_WEST IO_EAST} {
    if {$row eq "IO_SOUTH" || $row eq "IO_NORTH"} {
        set row_length [expr {$die_width - 2 * $row_start}]
    } else {
        set row_length [expr {$die_height - 2 * $row_start}]
    }
    set count [llength $pads($row)]
    set pitch [expr {int($row_length / $count)}]
    if {$row eq "IO_SOUTH" && $pitch != $::env(PAD_PITCH)} {
        error "south pad pitch is $pitch um, expected $::env(PAD_PITCH) um"
    }
    set location [expr {$row_start + int(($row_length - $count * $pitch) / 2) + ($pitch - $::env(PAD_WIDTH)) / 2}]
    foreach pad $pads($row) {
        place_pad -row $row -location $location $pad
        set location [expr {$location + $pitch}]
    }
    puts "$row: $count pads at a $pitch um pitch"
}
place_corners sg13g2_Corner

# Connect the pad supplies
# This must come before the ring is joined by abutment, so that the ring
# takes the supply nets and their terminals.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Fill every gap, also between abutting supply pads
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$fillers
}
connect_by_abutment

# Add bond pads outside the pad cells
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-1.0 * $::env(BOND_PAD)}]] u_pad_*
remove_io_rows

write_db $::env(FLOW_DIR)/3_pads.odb
