# After detailed routing: hold repair, then the H-tree as ordinary wires

source $::env(ROUTED_REPAIR_TCL)
source $::env(HTREE_WIRES_TCL)
