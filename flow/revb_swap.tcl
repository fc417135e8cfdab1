# Revision B's clock threshold voltage swaps
#
# A round's full reroute moved setup by about 8 ps (run 38: -2.8 ps before the round, -11.2 ps after it),
# on the packer's plan paths, whose data cells are all SLVT already, so swapping data cells alone stopped
# there. A threshold voltage swap keeps every pin and outline, so the round's wires and their extraction
# stay valid. This session swaps clock buffers: a slower flavour on the capture side of a failing
# register, a faster one on its launch side. flow/eco_route.sh then runs the ECO stage's data cell
# swaps (flow/eco.tcl) on the result.
source flow/common.tcl
source flow/corners.tcl

set round $::env(ECO_ROUND)
set stage 6_4_eco_${round}_clock
set input $out_dir/6_4_eco_${round}_routed.odb
read_libraries 0
read_fast_liberty
read_db $input
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells
free_hold_buffers

# Load the round's guides: a cell swap marks its nets in the global router (see flow/eco.tcl)
read_guides $out_dir/6_4_eco_$round.guide
file delete $out_dir/${stage}_before_report.txt $out_dir/${stage}_report.txt

# Extract the round's wires for both corners
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$stage.spef
foreach scene {func func_fast} {
    read_spef -corner $scene $out_dir/$stage.spef
}
read_mode_sdc func
report_corners ${stage}_before func

set block [ord::get_db_block]
set func [sta::find_scene func]
set func_fast [sta::find_scene func_fast]
proc figures {} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene $::func max]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $::func max]] \
        [sta::time_sta_ui [sta::worst_slack_scene $::func_fast min]]]
}
proc slow_cell {name} {
    foreach cell [get_lib_cells -quiet */$name] {
        if {[string match *_SS_* [[$cell liberty_library] name]]} {
            return $cell
        }
    }
    error "$::stage: no slow-corner view of $name"
}

# Port registers, which the port budgets time from the clock's mean arrival, and the macros stay as
# they are: a clock buffer above any of them is not swapped
set fixed [dict create]
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled] \
        [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]] {
    set instance [$pin instance]
    if {$instance ne "NULL"} {
        dict set fixed [get_full_name $instance] 1
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set fixed [$inst getName] 1
    }
}

# Whether a clock buffer drives, through the tree below it, only registers that may move
proc movable {buffer} {
    set nets [list [[$buffer findITerm Y] getNet]]
    set seen 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[dict exists $::fixed [$inst getName]] || [incr seen] > 64} {
                return 0
            }
            foreach term {Y GCLK} {
                set output [$inst findITerm $term]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return 1
}

# The clock buffers above a register's clock pin, nearest first, up to four levels
proc clock_buffers {inst} {
    set buffers {}
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [llength $buffers] < 4} {
        set driver ""
        foreach candidate [[$iterm getNet] getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^BUFx} [[$driver getMaster] getName]]} break
        lappend buffers $driver
        set iterm [$driver findITerm A]
    }
    return $buffers
}

# Endpoints that miss setup, with the register that launches each one's worst path
proc failing_registers {} {
    set pairs {}
    foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
        -scenes func] {
        set capture [sta::sta_to_db_inst [[[$path_end vertex] pin] instance]]
        set launch [[lindex [[$path_end path] pins] 0] instance]
        set launch [expr {$launch eq "NULL" || [catch {sta::sta_to_db_inst $launch} db] ? "NULL" : $db}]
        lappend pairs $capture $launch
    }
    return $pairs
}

# Try each candidate swap once: keep it when setup TNS improves, the worst setup slack does not fall, hold
# at the fast corner stays at or above 5 ps (or where it was, when below), and, for a slower buffer, the
# slew at its loads stays within the specification's 60 ps clock slew limit even at the slow corner, where
# it is larger than at the typical corner that the limit names
set clock_slew_limit 60.0
set swaps [dict create]
set tried [dict create]
proc try_swap {buffer flavour} {
    set name [$buffer getName]
    if {[dict exists $::tried "$name $flavour"] || ![movable $buffer]} {
        return
    }
    dict set ::tried "$name $flavour" 1
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
        return
    }
    set next [dict get {slower {SL L L R R ""} faster {R L L SL SL ""}} $flavour]
    set next [dict get $next $vt]
    if {$next eq ""} {
        return
    }
    lassign [figures] setup tns hold
    replace_cell [get_cells $name] [slow_cell ${base}_ASAP7_75t_$next]
    lassign [figures] setup_after tns_after hold_after
    set slew 0.0
    set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    if {$tns_after > $tns + 0.05 && $setup_after >= $setup - 0.05 && $hold_after >= min($hold, 5.0)
        && ($flavour eq "faster" || $slew <= $::clock_slew_limit)} {
        dict set ::swaps $name ${base}_ASAP7_75t_$next
        puts [format "%s: %s %s -> %s: setup %.1f -> %.1f ps, TNS %.1f -> %.1f ps, hold %.1f -> %.1f ps" $::stage \
            $name $master ${base}_ASAP7_75t_$next $setup $setup_after $tns $tns_after $hold $hold_after]
    } else {
        replace_cell [get_cells $name] [slow_cell $master]
    }
}

# Delay the capture clock of each failing register and advance its launch clock, nearest buffer first,
# for three passes or until none misses
for {set pass 1} {$pass <= 3} {incr pass} {
    set pairs [failing_registers]
    if {![llength $pairs]} break
    set before [dict size $::swaps]
    foreach {capture launch} $pairs {
        foreach buffer [clock_buffers $capture] {
            try_swap $buffer slower
        }
        if {$launch ne "NULL"} {
            foreach buffer [clock_buffers $launch] {
                try_swap $buffer faster
            }
        }
    }
    if {[dict size $::swaps] == $before} break
}

# Speed up the driver of each pin over its slew limit
tee -variable limit_report -quiet [list report_check_types -max_slew -violators]
foreach name [lsort -unique [regexp -all -inline -line {^\S+/\S+(?= )} $limit_report]] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> base vt]} {
        set next [expr {$vt eq "R" ? "L" : "SL"}]
        replace_cell $cell [slow_cell ${base}_ASAP7_75t_$next]
        dict set swaps [get_full_name $cell] ${base}_ASAP7_75t_$next
        puts "$stage: [get_full_name $cell] to ${base}_ASAP7_75t_$next for the slew at $name"
    }
}
report_corners $stage func

# Apply the swaps to a fresh copy of the routed database (see flow/eco.tcl)
set routed [odb::dbDatabase_create]
odb::read_db $routed $input
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
set line "$stage: [dict size $swaps] cells swapped to another threshold voltage"
puts $line
set report [open $out_dir/${stage}_report.txt a]
puts $report $line
close $report
odb::write_db $routed $out_dir/${stage}.odb
