# Revision B's buffer ECO round
#
# Revision B's rounds add one step to flow/eco_route.tcl: before the setup repair, each register clock net
# that flow/revb_clock_slew.tcl listed for the round is split.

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

# Wrap the setup repair: split the listed clock nets first, then estimate every net from the placement and
# lay the extraction over it again, so that the repair times the split nets on their new placement
rename repair_timing revb_repair_timing
proc repair_timing {args} {
    if {[split_clock_nets] > 0} {
        estimate_parasitics -placement
        foreach scene {func func_fast} {
            read_spef -corner $scene $::out_dir/$::stage.spef
        }
        read_mode_sdc func
    }
    revb_repair_timing {*}$args
}

# Run the round
source flow/eco_route.tcl
