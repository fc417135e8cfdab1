# Revision B's register clock slew at the typical corner
#
# The specification limits the slew at register clock pins to 60 ps at the typical corner. On revision
# B's routed databases one gated leaf (u_coalesce.g_job[1].job_clk, BUFx12f with 18 registers) read
# 64.3 ps after detailed routing (run 35) and 62.0 ps in sign-off after the full reroute (run 40), though
# the tree had met 60 ps at the slow corner on its placement estimates. Its wire sets the slew: a faster
# flavour of the driver took it only from 62.0 to 60.8 ps. This session loads the typical corner alone with
# a database and its extraction, and lists each register clock net whose pins read over the limit less a
# margin (SLEW_NETS), for the ECO round to split. With SLEW_STRICT set, a pin over the limit fails.
source flow/common.tcl
source scripts/handoff_corners.tcl

set database $::env(SLEW_DB)
set nets_file $::env(SLEW_NETS)
set slew_limit 60.0
set slew_margin 5.0

# Typical corner alone, the functional mode, the database's extraction
read_corner_liberty TT
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $::env(SLEW_SPEF)

# Register clock pins over the limit less the margin, by net, each with its worst pin
set nets [dict create]
set worst 0.0
set worst_pin ""
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_name [[$pin instance] cell]] in $macro_masters} continue
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        error "revb_clock_slew: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit - $slew_margin} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        set name [$net getName]
        if {![dict exists $nets $name] || [lindex [dict get $nets $name] 1] < $slew} {
            dict set nets $name [list [get_full_name $pin] $slew]
        }
    }
}

# Write the list: net, worst pin, its slew in ps
set channel [open $nets_file w]
dict for {name worst_entry} $nets {
    puts $channel [format "%s %s %.1f" $name {*}$worst_entry]
}
close $channel
puts [format "revb_clock_slew: %s: worst register clock slew at the typical corner %.1f ps at %s (limit %.0f ps); %d nets over %.0f ps" \
    $database $worst $worst_pin $slew_limit [dict size $nets] [expr {$slew_limit - $slew_margin}]]
if {[info exists ::env(SLEW_STRICT)] && $worst > $slew_limit} {
    error "revb_clock_slew: register clock slew $worst ps at $worst_pin, over $slew_limit ps at the typical corner"
}
