# Revision B's buffer ECO round
#
# Revision B's rounds stopped on DRT-1231 (a pin with no access point in the router's window) on pins of
# nets they had not touched, in runs 33 to 38. A routing attempt after such a stop in the same session
# starts from the stopped attempt's markers: run 37 routed every signal net again in the stopped session
# and held exactly the 502 violations that the stopped attempt had counted, through 60 iterations, while a
# session of its own routed the same nets to none (run 38). Incremental attempts in sessions of their own
# stopped again on other pins (trial on run 38's round 2). So here the round's first attempt runs in this
# session, and any later one routes every signal net again on the round's guides in a session of its own:
# this session writes the database unrouted and ends, and flow/revb_eco_route.sh runs flow/revb_reroute.tcl
# on it. Revision A's rounds met no stop and do not read this file.

# Wrap the router: keep the round's guides, run the first attempt here, and hand any later one, with every
# signal net unrouted, to a session of its own
rename detailed_route revb_route_once
set revb_route_calls 0
proc detailed_route {args} {
    if {[incr ::revb_route_calls] == 1} {
        write_guides $::out_dir/${::stage}.guide
        return [revb_route_once {*}$args]
    }
    set action "every signal net routed again on its kept guides in a session of its own"
    puts "$::stage: $action"
    unroute_signals [ord::get_db_block]
    write_db $::out_dir/${::stage}_reroute.odb
    set report [open $::out_dir/${::stage}_report.txt a]
    puts $report "$::summary; $action"
    close $report
    exit
}

# Wrap the setup repair: in a round that has only sized up drivers with replace_cell, estimate every net
# from the placement and lay the extraction over it again first. Such a round stopped at the repair with
# EST-0104 (inconsistent parasitics state; round 2 of run 38, and a probe session on its database), while
# a round that inserts buffers updates the estimator.
rename repair_timing revb_repair_timing
proc repair_timing {args} {
    if {$::added == 0 && $::buffered == 0} {
        estimate_parasitics -placement
        foreach scene {func func_fast} {
            read_spef -corner $scene $::out_dir/$::stage.spef
        }
    }
    revb_repair_timing {*}$args
}

# Run the round
source flow/eco_route.tcl
