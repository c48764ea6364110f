# Before the placement repairs: wires timed at sign-off's weight
# (flow/wire_rc.tcl). The repairs in this stage (repair_design, then
# flow/repair_place.tcl) run in the same session and keep the setting.
source [file join [file dirname [info script]] wire_rc.tcl]

# Reset nets as balanced buffer trees (flow/reset_trees.tcl)
source [file join [file dirname [info script]] reset_trees.tcl]
