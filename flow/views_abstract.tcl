# Abstract and netlists

set odb_file [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$::env(FLOW_DIR)/final.odb"}]
set views $::env(FLOW_DIR)/views
set design $::env(DESIGN_NAME)
file mkdir $views
read_db $odb_file

# Write the LEF abstract
# Every layer that holds a shape is blocked whole, so the abstract shows the
# bond pad terminals and nothing of the inside.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
puts "Wrote $views/$design.lef"

# Write the netlists
# Filler cells, pad ring fillers, corners and bond pads carry no logic and
# are left out of the plain netlist. The netlist with supplies keeps every
# instance, for LVS.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {COVER PAD_SPACER CORE_SPACER}} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $views/$design.v
puts "Wrote $views/$design.v without [join $physical {, }]"
write_verilog -include_pwr_gnd $views/$design.pg.v
puts "Wrote $views/$design.pg.v"
