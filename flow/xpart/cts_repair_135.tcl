# Clock tree hook of the 135 MHz grade

# SRAM clock pins ahead of their read registers, then the timing repair of release 1.0.1
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
