# Flow checks

# Stop on any supply pin left off its net
proc check_supply_pins {block} {
    set open_pins 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_pins
            }
        }
    }
    if {$open_pins > 0} {
        error "$open_pins supply pins are unconnected"
    }
    puts "Every supply pin is on its net"
}
