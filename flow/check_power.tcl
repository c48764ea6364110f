# Pad straps and grid checks after pdngen
source [file join [file dirname [info script]] pad_straps.tcl]
source [file join [file dirname [info script]] checks.tcl]
check_supplies -floorplanning
