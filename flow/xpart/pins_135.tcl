# Partition pins of the 135 MHz grade

# Every pin where release 1.0.1's pin placement put it, so that the abstract's pins and the
# top's floorplan carry over. The placer's own pin placement is then skipped. The clock pin
# comes from the pin constraints, as in release 1.0.1.
set pin_file $::env(BASE_PIN_PLACEMENT)
if {![file exists $pin_file]} { error "pins_135: no pin placement of release 1.0.1 in $pin_file" }
source $::env(IO_CONSTRAINTS)
source $pin_file
set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { incr placed; break }
    }
}
set ports [llength [[ord::get_db_block] getBTerms]]
if {$placed != $ports} { error "pins_135: $placed of $ports pins placed from $pin_file" }
puts "pins_135: $placed pins placed as in release 1.0.1"
