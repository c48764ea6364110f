# Grid checks after pdngen
source [file join [file dirname [info script]] checks.tcl]
check_supplies -floorplanning
