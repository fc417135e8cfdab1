# Revision B's buffer ECO round
#
# Revision B's rounds stopped on DRT-1231 (a pin with no access point in the router's window) on pins of
# nets they had not touched, in runs 33 to 37. Routing the scan enable nets again after the first stop,
# as flow/eco_route.tcl does, led in run 35 to four more stops and 5,079 violations. Routing every signal
# net again in the same session (run 37) held exactly the 502 violations that the stopped attempt had
# counted, through 60 iterations: the router keeps the stopped attempt's markers. Here the first stop of a
# round writes the database with every signal net unrouted and its guides, and a session of its own
# (flow/revb_reroute.tcl) routes it and ends the round. Revision A's rounds met no stop and do not read
# this file.

# Wrap the router: on a DRT-1231 stop, write the round with every signal net unrouted, and its guides, and end
# the session, so that flow/revb_eco_route.sh routes them with this session's memory freed
rename detailed_route revb_route_once
proc detailed_route {args} {
    set failed [catch {revb_route_once {*}$args} result options]
    if {!$failed || ![string match *DRT-1231* $result]} {
        return -options $options $result
    }
    set action "DRT-1231 stop: every signal net routed again on its kept guides in a session of its own"
    puts "$::stage: $action"
    unroute_signals [ord::get_db_block]
    write_guides $::out_dir/${::stage}_reroute.guide
    write_db $::out_dir/${::stage}_reroute.odb
    set report [open $::out_dir/${::stage}_report.txt a]
    puts $report "$::summary; $action"
    close $report
    exit
}

# Run the round
source flow/eco_route.tcl
