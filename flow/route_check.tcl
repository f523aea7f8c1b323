# Router check

set odb_file [expr {[info exists ::env(ROUTE_CHECK_ODB)] ? $::env(ROUTE_CHECK_ODB) : "$::env(FLOW_DIR)/final.odb"}]
set report [expr {[info exists ::env(ROUTE_CHECK_REPORT)] ? $::env(ROUTE_CHECK_REPORT) : "$::env(REPORT_DIR)/route_check.rpt"}]
set repair [expr {[info exists ::env(ROUTE_CHECK_REPAIR)] && $::env(ROUTE_CHECK_REPAIR)}]
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Widen the clock spacing for the known-bad run
# ROUTE_CHECK_SPACING (um) replaces the spacing of every non-default rule on
# the signal layers, so that the check must find the clock wires too close.
if {[info exists ::env(ROUTE_CHECK_SPACING)]} {
    set spacing [expr {round($::env(ROUTE_CHECK_SPACING) * [$block getDbUnitsPerMicron])}]
    set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach rule [$block getNonDefaultRules] {
        foreach layer [$tech getLayers] {
            set level [$layer getRoutingLevel]
            if {[$layer getType] eq "ROUTING" && $level >= $low && $level <= $high} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL"} {
                    $layer_rule setSpacing $spacing
                }
            }
        }
    }
    puts "route check: non-default spacing set to $::env(ROUTE_CHECK_SPACING) um on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# Run the router's first pass
# It reads every wire back from the database under its net's rule, clock
# wires at their double spacing, and reports what it finds before it routes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
file delete $report
detailed_route -output_drc $report -droute_end_iter 0 -verbose 1
if {![file exists $report]} {
    error "the router wrote no marker report $report"
}
set channel [open $report]
set text [read $channel]
close $channel
set kinds {}
set kind ""
foreach line [split $text \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
        continue
    }
    if {[regexp {bbox = .* on Layer (\S+)$} $line -> layer]} {
        dict incr kinds "$kind on $layer"
    }
}
set markers [regexp -all -line {^violation type:} $text]
if {[tcl::mathop::+ 0 {*}[dict values $kinds]] != $markers} {
    error "$report holds markers that cannot be read"
}
dict for {kind count} $kinds {
    puts "route check: $count $kind"
}
puts "route check: $markers markers on [file tail $odb_file], listed in $report"

# Route again where markers were found
# The flow's final stage asks for this, and writes the database, its DEF and
# its netlist again.
if {$repair && $markers > 0} {
    detailed_route -output_drc [file rootname $report]_repair.rpt -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) -verbose 1
    check_antennas -report_file [file rootname $report]_antennas.rpt
    global_connect
    write_db $odb_file
    write_def [file rootname $odb_file].def
    write_verilog [file rootname $odb_file].v
    puts "route check: routed [file tail $odb_file] again"
} elseif {!$repair} {
    if {$markers > 0} {
        puts "ROUTER CHECK FAIL: $markers markers"
        exit 1
    }
    puts "ROUTER CHECK PASS"
}
