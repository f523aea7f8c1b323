# Antenna repair on the written final database
# The final stage repairs antennas in the session that routes its windows,
# but a window's second route can take a new path after the repair, and the
# router rounds in new sessions route again without an antenna check. This
# script, run by the final stage in a session of its own, checks the written
# database and, where a net breaks an antenna rule, takes the fillers out,
# lets repair_antennas add diodes, routes, and checks again, for at most
# three passes. It writes the count before and after to
# final_antenna_repair.txt, and the final stage then runs its router rounds
# again.

read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set report $::env(REPORT_DIR)/final_antenna_repair.rpt
set status $::env(REPORT_DIR)/final_antenna_repair.txt
file delete $status
set before [check_antennas -report_file $report]
set violations $before
puts "Final antennas: $before nets break an antenna rule on final.odb"
if {$before > 0} {
    remove_fillers
    for {set pass 1} {$pass <= 3 && $violations > 0} {incr pass} {
        repair_antennas -ratio_margin 10
        detailed_route -output_drc $::env(REPORT_DIR)/final_antenna_repair_drc.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
        set violations [check_antennas -report_file $report]
        puts "Final antennas: pass $pass, $violations nets left"
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    check_placement -verbose
    global_connect
    write_db $::env(FLOW_DIR)/final.odb
    write_def $::env(FLOW_DIR)/final.def
    write_verilog $::env(FLOW_DIR)/final.v
}
set channel [open $status w]
puts $channel "$before $violations"
close $channel
