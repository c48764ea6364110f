source [file join [file dirname [info script]] checks.tcl]
clear_blocked_square

join_regions
