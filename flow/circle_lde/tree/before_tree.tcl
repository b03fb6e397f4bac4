# Before the clock tree: the gates at their loads as for the released tree, with the clock wires estimated on M6,
# where the nets above the leaves are routed
source [file join [file dirname [info script]] ../clock_tree.tcl]
set_wire_rc -clock -layer M6
