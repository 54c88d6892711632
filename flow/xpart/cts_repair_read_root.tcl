# Clock tree hook of the low-power 135 MHz grade

# SRAM read registers on leaves of their own behind each macro's clock, then the timing repair
# of release 1.0.1
source [file join [file dirname [info script]] sram_clock_135lp.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
