# Legality and supply checks of a placed layout

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Legal placement, macros included
check_placement -verbose

# Every supply pin on its net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_pins
        }
    }
}
puts "Unconnected supply pins: $open_pins"

# Each supply net reaches every pin through the grid
foreach net {VDD VSS} {
    check_power_grid -net $net
}
if {$open_pins > 0} {
    exit 1
}
puts "Layout checks passed"
