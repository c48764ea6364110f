# Deliberately wrong netlists for tests/sim_faults.sh
#
#   tclsh damage_netlist.tcl IN OUT disconnect INSTANCE PIN
#   tclsh damage_netlist.tcl IN OUT delay INSTANCE PIN CLOCK_PIN STAGES
#
# INSTANCE is matched on the end of the instance name, so "u_check" finds
# the first macro of that name in a hierarchical or a flat netlist. "delay"
# puts STAGES flip-flops, clocked from the instance's CLOCK_PIN net, in
# front of PIN.

lassign $argv in_path out_path action instance pin clock_pin stages

set handle [open $in_path]
set text [read $handle]
close $handle

# The instance statement, from its header to the closing ");"
set name_pattern [string map {/ \\/ . \\. [ \\[ ] \\] $ \\$} $instance]
set header_pattern "\n\\s*\\S+\\s+\\\\?(\[^\\s(\]*/)?${name_pattern}\\s*\\("
if {![regexp -indices -- $header_pattern $text header]} {
    puts "damage_netlist: no instance $instance in $in_path"
    exit 1
}
set start [expr {[lindex $header 0] + 1}]
set end [string first ");" $text $start]
set statement [string range $text $start [expr {$end + 1}]]

proc connection {statement pin} {
    if {![regexp -- "\\.${pin}\\s*\\((\[^()\]*)\\)" $statement -> net]} {
        puts "damage_netlist: instance has no pin $pin"
        exit 1
    }
    return [string trim $net]
}

set net [connection $statement $pin]
switch -- $action {
    disconnect {
        regsub -- "\\.${pin}\\s*\\(\[^()\]*\\)" $statement ".${pin}()" damaged
        set inserted ""
    }
    delay {
        set clock [connection $statement $clock_pin]
        set inserted ""
        set source $net
        for {set stage 1} {$stage <= $stages} {incr stage} {
            append inserted " wire fault_delay_$stage;\n"
            append inserted " sg13g2_dfrbpq_1 fault_delay_flop_$stage (.CLK($clock), .D($source), .RESET_B(1'b1), .Q(fault_delay_$stage));\n"
            set source fault_delay_$stage
        }
        regsub -- "\\.${pin}\\s*\\(\[^()\]*\\)" $statement ".${pin}($source)" damaged
    }
    default {
        puts "damage_netlist: unknown action $action"
        exit 1
    }
}

set out [open $out_path w]
puts -nonewline $out [string range $text 0 [expr {$start - 1}]]
puts -nonewline $out $inserted
puts -nonewline $out $damaged
puts -nonewline $out [string range $text [expr {$end + 2}] end]
close $out
puts "damage_netlist: $action $instance/$pin (net $net) in $out_path"
