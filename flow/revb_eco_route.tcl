# Revision B's buffer ECO round
#
# Revision B's rounds stopped on DRT-1231 (a pin with no access point in the router's window) on pins of
# nets they had not touched, in runs 33 to 35. Routing the scan enable nets again after the first stop,
# as flow/eco_route.tcl does, led in run 35 to four more stops and 5,079 violations. Here the first such
# stop of a round routes every signal net again on its kept guides instead; any later stop goes to
# flow/eco_route.tcl's own handling. Revision A's rounds met no stop and do not read this file.

# Wrap the router: on the first DRT-1231 stop, unroute every signal net and route again
rename detailed_route revb_route_once
set revb_rerouted 0
proc detailed_route {args} {
    set failed [catch {revb_route_once {*}$args} result options]
    if {!$failed || $::revb_rerouted || ![string match *DRT-1231* $result]} {
        return -options $options $result
    }
    set ::revb_rerouted 1
    set action "DRT-1231 stop: every signal net routed again on its kept guides"
    puts "$::stage: $action"
    append ::summary "; $action"
    unroute_signals [ord::get_db_block]
    revb_route_once {*}$args
}

# Run the round
source flow/eco_route.tcl
