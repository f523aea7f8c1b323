# Flipped history macro

read_db $::env(FLOW_DIR)/6_2_place.odb

# Turn the lower macro of the first pin channel pins down
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match *hist_b0_p0* [$inst getName]]} {
        puts "Flipping [$inst getName] from [$inst getOrient] to R0"
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
    }
}

file mkdir $::env(FLOW_DIR)/cases
write_db $::env(FLOW_DIR)/cases/flipped_macro.odb
