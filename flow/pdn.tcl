# Power grid

read_db $::env(FLOW_DIR)/4_macros.odb
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core ring, straps and rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET) \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
    -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
    -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join each memory's Metal4 supply pins to the TopMetal2 straps above
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal2}

pdngen

# Stop on any supply pin left off its net
check_supply_pins $block

# Check that the grid joins every macro pin to the pads
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(FLOW_DIR)/5_pdn.odb
