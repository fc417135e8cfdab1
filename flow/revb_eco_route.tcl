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

# Split each register clock net that flow/revb_clock_slew.tcl listed for this round: a copy of its driver,
# on the same input net, takes the eastern half of its registers, and each driver stands at the centre of
# its half. The tree keeps its depth, so the registers' clock arrival moves by little.
proc split_clock_nets {} {
    set file $::out_dir/${::stage}_clock_nets.txt
    if {![file exists $file]} {
        error "$::stage: no list of clock nets over the slew limit ($file)"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set block [ord::get_db_block]
    set split 0
    foreach line $lines {
        if {![regexp {^(\S+) (\S+) (\S+)$} $line -> net_name worst_pin worst_slew]} {
            error "$::stage: can't read '$line' in $file"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "$::stage: clock net $net_name not found"
        }
        set driver ""
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            } else {
                lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
            }
        }
        if {$driver eq "" || [llength $sinks] < 2} {
            error "$::stage: clock net [$net getName] has no driver or a single load"
        }
        if {[$driver findITerm A] eq "NULL"} {
            error "$::stage: clock net $net_name is driven by [$driver getName] ([[$driver getMaster] getName]), no buffer"
        }
        set input [[$driver findITerm A] getNet]
        set sinks [lsort -integer -index 1 $sinks]
        set half [expr {[llength $sinks] / 2}]
        set copy [odb::dbInst_create $block [$driver getMaster] "clock_slew_${::round}_$split"]
        set copy_net [odb::dbNet_create $block "clock_slew_net_${::round}_$split"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach entry [lrange $sinks $half end] {
            [lindex $entry 0] disconnect
            [lindex $entry 0] connect $copy_net
        }
        foreach {inst group} [list $driver [lrange $sinks 0 [expr {$half - 1}]] $copy [lrange $sinks $half end]] {
            set x 0
            set y 0
            foreach entry $group {
                incr x [lindex $entry 1]
                incr y [lindex $entry 2]
            }
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
        }
        set note "$::stage: clock net $net_name ($worst_slew ps at $worst_pin, typical corner) split:\
            [llength $sinks] loads, [expr {[llength $sinks] - $half}] of them to [$copy getName]"
        puts $note
        set report [open $::out_dir/${::stage}_report.txt a]
        puts $report $note
        close $report
        incr split
    }
    return $split
}

# Wrap the setup repair: split the listed clock nets first. In a round that has split one, or has only sized
# up drivers with replace_cell, estimate every net from the placement and lay the extraction over it again.
# A resize-only round stopped at the repair with EST-0104 (inconsistent parasitics state; round 2 of run 38,
# and a probe session on its database), while a round that inserts buffers through the resizer updates the
# estimator.
rename repair_timing revb_repair_timing
proc repair_timing {args} {
    if {[split_clock_nets] > 0 || ($::added == 0 && $::buffered == 0)} {
        estimate_parasitics -placement
        foreach scene {func func_fast} {
            read_spef -corner $scene $::out_dir/$::stage.spef
        }
        read_mode_sdc func
    }
    revb_repair_timing {*}$args
}

# Read the previous round's guides in a later round: they hold the nets that the earlier rounds made, which
# 6_1_grt.guide lacks. With 6_1's guides, run 41's second round routed every signal net again and left the
# 23 nets of its first round's hold buffers and clock splits without a wire.
rename read_guides revb_read_guides
proc read_guides {file} {
    if {$::round > 1 && [file tail $file] eq "6_1_grt.guide"} {
        set file $::out_dir/6_4_eco_[expr {$::round - 1}].guide
    }
    revb_read_guides $file
}

# Run the round
source flow/eco_route.tcl
