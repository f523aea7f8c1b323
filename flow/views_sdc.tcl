# Constraints for one mode

set odb_file [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$::env(FLOW_DIR)/final.odb"}]
set views $::env(FLOW_DIR)/views
set design $::env(DESIGN_NAME)
set mode $::env(VIEWS_MODE)
file mkdir $views
read_db $odb_file

# Read the mode's constraints at the slow corner
set ::env(CORNERS) slow
set ::env(FLOW_SDC) $::env(PROJECT_DIR)/constraints/$design.$mode.sdc
source $::env(PROJECT_DIR)/flow/load_timing.tcl

# Write them against the final netlist
# The mode files leave clocks ideal for the stages before the tree. The
# hand-off copy propagates them, because it goes with the routed netlist.
set_propagated_clock [all_clocks]
set sdc_file $views/$design.$mode.sdc
write_sdc -no_timestamp $sdc_file

# Check the board edge of every input
# The mode's SDC drives every input, clock ports included, and sign-off
# times the pads with that edge, so a view that loses one would give the
# user other clock latencies.
set channel [open $sdc_file]
set driven {}
foreach {line name} [regexp -all -line -inline {^set_(?:input_transition|driving_cell) .*\[get_ports \{(.*)\}\]$} [read $channel]] {
    dict set driven $name 1
}
close $channel
set undriven {}
foreach port [all_inputs] {
    if {![dict exists $driven [get_full_name $port]]} {
        lappend undriven [get_full_name $port]
    }
}
if {[llength $undriven] > 0} {
    error "$sdc_file has no input transition or driving cell on [join $undriven {, }]"
}
puts "Wrote $sdc_file, with the board edge on [llength [all_inputs]] inputs"
