# Routed nets of an ECO round
#
# Fails where a signal net with two or more pins has no wire. Revision B's second ECO round of run 41
# routed every signal net again on guides that lacked the nets its first round had made, and the router
# left those 23 nets unrouted without a violation; only the final stage's extraction count found them.
source flow/common.tcl

set database $::env(WIRES_DB)
read_db $database
set unrouted {}
set counted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr counted
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted]} {
    error "eco_wires: $database: [llength $unrouted] of $counted signal nets with two or more pins have no wire: [lrange $unrouted 0 9]"
}
puts "eco_wires: $database: all $counted signal nets with two or more pins have wires"
