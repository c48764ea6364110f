# Deliberately broken scan chain: one pin (BREAK_PIN, "instance/pin") left unconnected
read_db $::env(GOOD_ODB)

set block [ord::get_db_block]
set separator [string last / $::env(BREAK_PIN)]
set name [string range $::env(BREAK_PIN) 0 [expr {$separator - 1}]]
set pin [string range $::env(BREAK_PIN) [expr {$separator + 1}] end]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
    puts "break_chain: no instance $name"
    exit 1
}
set iterm [$inst findITerm $pin]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "break_chain: $name has no connected pin $pin"
    exit 1
}
puts "break_chain: $name/$pin taken off [[$iterm getNet] getName]"
$iterm disconnect

write_db $::env(BAD_ODB)
