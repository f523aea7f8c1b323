# Timing ECO on the routed database

read_db $::env(FLOW_DIR)/10_route.odb
source $::env(PROJECT_DIR)/flow/load_timing.tcl
source $::env(PROJECT_DIR)/flow/checks.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Time with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/IHP_rcx_patterns.rules
set setup [worst_slack -corner slow -max]
set hold [worst_slack -corner fast -min]
puts [format "Routed: setup %.3f ns at the slow corner, hold %.3f ns at the fast corner" $setup $hold]

# Repair what the extracted timing still fails
# The repair runs on placement parasitics of the changed nets, which are then
# rerouted alone.
if {$setup < 0.0 || $hold < 0.0} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    if {$setup < 0.0} {
        repair_timing -setup -skip_last_gasp
    }
    if {$hold < 0.0} {
        set before {}
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        repair_timing -hold -hold_margin 0.03
        set hold_list $::env(REPORT_DIR)/hold_buffers.txt
        set channel [open $hold_list a]
        foreach inst [$block getInsts] {
            if {![dict exists $before [$inst getName]]} {
                puts $channel [$inst getName]
            }
        }
        close $channel
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::env(REPORT_DIR)/11_eco_drc.rpt -droute_end_iter 64 -verbose 1
    global_connect
    check_supply_pins $block
}

write_db $::env(FLOW_DIR)/11_eco.odb
