# Checks after detailed placement
source [file join [file dirname [info script]] checks.tcl]
global_connect
check_macros
check_supplies -grid

if {[catch {check_placement -verbose} message]} {
    utl::error FLW 946 "placement is not legal: $message"
}
