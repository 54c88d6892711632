# Clock tree hook of the 135 MHz grades

# SRAM read registers on leaves of their own behind each macro's clock, then the timing repair
# of release 1.0.1
source [file join [file dirname [info script]] sram_read_root.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
