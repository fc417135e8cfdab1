# ECO reroute, one attempt a session
source flow/common.tcl

# Read the round's database, with the nets to route unrouted, and its guides
set stage 6_4_eco_$::env(ECO_ROUND)
set attempt $::env(REROUTE_ATTEMPT)
read_libraries 0
read_db $out_dir/${stage}_reroute.odb
set_routing_rules
read_guides $out_dir/${stage}.guide
set block [ord::get_db_block]

# Write the database back for the next attempt, with the nets named unrouted, and end the session
proc next_attempt {nets action} {
    global out_dir stage
    foreach net $nets {
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set report [open $out_dir/${stage}_report.txt a]
    puts $report "$stage: $action"
    close $report
    puts "$stage: $action"
    write_db $out_dir/${stage}_reroute.odb
    exit
}
proc signal_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

# Route what is unrouted, keeping every other wire. On a DRT-1231 stop, unroute the nets of every pin
# that the stop names for the next attempt (one stop of the trial on run 38's round 2 named two); from the
# fourth attempt, and when violations remain, every signal net.
set route_args [list -output_drc $out_dir/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1]
file delete $out_dir/${stage}_drc.rpt
if {[catch {tee -variable route_log [list detailed_route {*}$route_args]} route_error]} {
    set pins [lsort -unique [lmap {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {set pin}]]
    if {[llength $pins] == 0 || $attempt >= 6} {
        error $route_error
    }
    if {$attempt >= 4} {
        next_attempt [signal_nets $block] "attempt $attempt stopped on DRT-1231 at [join $pins {, }]: every signal net routed again"
    }
    set nets {}
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "$stage: DRT-1231 names $pin, which the database does not hold"
        }
        lappend nets [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    }
    next_attempt $nets "attempt $attempt stopped on DRT-1231 at [join $pins {, }]: their nets routed again"
}
set markers 0
if {[file exists $out_dir/${stage}_drc.rpt]} {
    set channel [open $out_dir/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {$markers > 0 && $attempt < 6} {
    next_attempt [signal_nets $block] "attempt $attempt ended with $markers router violations: every signal net routed again"
}

# End the round
check_antennas -report_file $out_dir/${stage}_antennas.txt
set report [open $out_dir/${stage}_report.txt a]
puts $report "$stage: $markers router violations"
close $report
puts "$stage: $markers router violations"
if {$markers > 0} {
    error "$stage: $markers router violations after the ECO"
}
write_db $out_dir/$stage.odb
file delete $out_dir/${stage}_reroute.odb
