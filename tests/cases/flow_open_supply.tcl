# Unconnected supply pin

read_db $::env(FLOW_DIR)/6_2_place.odb
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]

# Take one placed cell off VDD
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        puts "Disconnecting [$inst getName]/VDD"
        [$inst findITerm VDD] disconnect
        break
    }
}

check_supply_pins $block
