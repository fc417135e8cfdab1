# Buffer ECO on the routed database, one round
source flow/common.tcl
source flow/corners.tcl

set round $::env(ECO_ROUND)
set input [expr {$round == 1 ? "$out_dir/6_3_eco.odb" : "$out_dir/6_4_eco_[expr {$round - 1}].odb"}]
set stage 6_4_eco_$round
read_libraries 0
read_fast_liberty
read_db $input
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells
free_hold_buffers
file delete $out_dir/${stage}_report.txt $out_dir/${stage}_drc.rpt

# Extract the routed wires in a session of their own: extract_parasitics rewrites the wires it reads,
# and detailed routing after it in the same session began with 3.9 million violations (trial of run 31)
set ::env(EXTRACT_DB) $input
set ::env(EXTRACT_SPEF) $out_dir/$stage.spef
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
source $platform/setRC.tcl
# Estimate every net from the placement, then lay the extracted wires over the estimates: the nets that this
# round's edits make or change are then estimated from their placement. With no estimate they had no wire
# (EST-0027), and a setup repair that read -5.0 ps on them measured -39.1 ps once routed (revision B, run 33).
estimate_parasitics -placement
foreach scene {func func_fast} {
    read_spef -corner $scene $out_dir/$stage.spef
}
read_mode_sdc func
report_corners $stage func

# Endpoints within 5 ps of hold at the fast corner, from the report, since walking the path objects
# aborted a session (signal 6, ECO stage)
set hold_margin 5.0
tee -variable hold_report -quiet [list report_checks -path_delay min -scenes func_fast -format end \
    -group_path_count 1000 -slack_max $hold_margin]
set hold_ends {}
foreach {line endpoint slack} [regexp -all -inline -line {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $hold_report] {
    lappend hold_ends $endpoint $slack
}

# Pins over their slew or capacitance limit
tee -variable limit_report -quiet [list report_check_types -max_slew -max_capacitance -violators]
set limit_pins [lsort -unique [regexp -all -inline -line {^\S+/\S+(?= )} $limit_report]]

# Stop when the database meets setup, hold and the limits
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene func] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene func_fast] min]]
if {$setup >= 0 && $hold >= 0 && [llength $limit_pins] == 0} {
    file copy -force $input $out_dir/6_4_eco.odb
    set line [format "%s: setup %.1f ps, hold %.1f ps, no pin over its limits: done" $stage $setup $hold]
    puts $line
    set report [open $out_dir/${stage}_report.txt a]
    puts $report $line
    close $report
    exit
}

# Note the master and place of every cell and the pins of every net, to find what the edits touch
set block [ord::get_db_block]
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Read the previous round's guides in a later round: they hold the nets that earlier rounds made, which
# 6_1_grt.guide lacks. With 6_1's guides, revision B's second round of run 41 routed every signal net
# again and left the 23 nets of its first round without a wire.
read_guides [expr {$round == 1 ? "$out_dir/6_1_grt.guide" : "$out_dir/6_4_eco_[expr {$round - 1}].guide"}]
global_route -start_incremental

# Put a hold buffer in front of each such endpoint, from the fastest kind up until the endpoint clears
# the margin, as long as setup keeps its reserve. Hold repair at global route leaves such endpoints
# when their path shares a driver with setup-critical loads (run 31: the coalescer's job queue bit 9,
# whose capture clock comes 95 ps after its launch at the fast corner).
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_setup_reserve 60.0
proc slow_cell {name} {
    foreach cell [get_lib_cells */$name] {
        if {[string match *_SS_* [[$cell liberty_library] name]]} {
            return $cell
        }
    }
    error "6_4_eco: no slow-corner view of $name"
}
set added 0
foreach {endpoint slack} $hold_ends {
    set pin [get_pins -quiet $endpoint]
    if {[llength $pin] != 1} {
        error "$stage: endpoint $endpoint not found"
    }
    set setup_before [get_property $pin slack_max]
    if {$setup_before < $hold_setup_reserve} {
        puts "$stage: $endpoint hold $slack ps left, setup slack $setup_before ps below the reserve"
        continue
    }
    incr added
    insert_buffer -load_pins $pin -buffer_cell [slow_cell [lindex $hold_cells 0]] \
        -buffer_name eco_hold_${round}_$added -net_name eco_hold_net_${round}_$added
    set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    set kept [lindex $hold_cells 0]
    foreach cell [lrange $hold_cells 1 end] {
        if {[get_property $pin slack_min] >= $hold_margin} break
        replace_cell [get_cells $buffer] [slow_cell $cell]
        if {[get_property $pin slack_max] < $hold_setup_reserve} {
            replace_cell [get_cells $buffer] [slow_cell $kept]
            break
        }
        set kept $cell
    }
    puts [format "%s: %s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %s" $stage $endpoint $slack \
        [get_property $pin slack_min] $setup_before [get_property $pin slack_max] [get_property [get_cells $buffer] ref_name]]
}

# Size up the driver of each pin over its limit, once a round, to the next drive of the same cell and
# threshold voltage, or buffer its net where it has no larger drive (the hold buffers). repair_design
# here has no wire estimate for the nets it makes: its buffers on long nets drove 469 ps after routing
# (trial of run 31).
set drivers {}
foreach name $limit_pins {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq ""} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
        lappend drivers [get_full_name $driver]
    }
}
set resized 0
set buffered 0
foreach driver [lsort -unique $drivers] {
    set cell [get_cells -of_objects [get_pins $driver]]
    set next ""
    if {[regexp {^(.*)x(\d+)f?_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base drive vt]} {
        set next_drive 1000
        foreach candidate [get_lib_cells -quiet */${base}x*_ASAP7_75t_$vt] {
            if {[regexp {^.*x(\d+)f?_ASAP7_75t_} [get_name $candidate] -> candidate_drive] && $candidate_drive > $drive
                && $candidate_drive < $next_drive && [string match *_SS_* [[$candidate liberty_library] name]]} {
                set next $candidate
                set next_drive $candidate_drive
            }
        }
    }
    if {$next ne ""} {
        replace_cell $cell $next
        incr resized
        puts "$stage: [get_full_name $cell] sized up to [get_name $next] for $driver"
    } else {
        incr buffered
        insert_buffer -net [get_nets -of_objects [get_pins $driver]] -buffer_cell [slow_cell BUFx4_ASAP7_75t_L] \
            -buffer_name eco_drive_${round}_$buffered -net_name eco_drive_net_${round}_$buffered
        puts "$stage: [get_full_name $cell] ([get_property $cell ref_name]) has no larger drive, its net buffered"
    }
}

# Estimate every net from the placement and lay the extraction over it again in a round that placed no
# buffer: a round that only sized drivers with replace_cell stopped at the repair with EST-0104
# (inconsistent parasitics state; revision B, round 2 of run 38), while an insertion updates the estimator
if {$added == 0 && $buffered == 0} {
    estimate_parasitics -placement
    foreach scene {func func_fast} {
        read_spef -corner $scene $out_dir/$stage.spef
    }
    read_mode_sdc func
}

# Repair setup with the swaps' margin, keeping every hold buffer
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
set_dont_touch $hold_buffers
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
    -skip_last_gasp -skip_buffer_removal

# Release the hold buffers, which global_connect skips and leaves unconnected while they are untouchable
unset_dont_touch $hold_buffers

# Note the new and resized cells
proc edited_cells {block cells_before} {
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
            dict set changed $name 1
        }
    }
    return $changed
}
set edited [edited_cells $block $cells_before]

# Legalize the new and resized cells alone: every other cell keeps its place and its wires
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $edited [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net whose pins changed or whose cells moved or changed, and route them again
set moved [edited_cells $block $cells_before]
set changed_cells [dict size $moved]
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
    }
}
set summary "$stage: $added hold buffers, $resized drivers sized up, $buffered nets buffered, $changed_cells cells placed again, [llength $touched] nets routed again"
puts $summary
proc unroute {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
proc unroute_signals {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            unroute $net
        }
    }
}
foreach net $touched {
    unroute $net
}
global_route -end_incremental -congestion_report_file $out_dir/${stage}_congestion.rpt
global_connect
check_supply_pins $stage

# Route the touched nets, keeping the round's guides. The router can stop on a pin of an untouched net that
# has no access point in its window (DRT-1231: scan enable and scan input pins of SDFHx*, revision B from
# run 31, revision A in run 53). An attempt after such a stop in the same session starts from the stopped
# attempt's markers: revision B's run 37 routed every signal net again in the stopped session and held the
# 502 violations that the stop had counted, and revision A's run 53 held 1,433 through five attempts, while
# a session of its own routed every net of revision B to none (run 38). So the round's first attempt runs
# here; after a stop, or when it ends with violations, this session unroutes every signal net, writes the
# database, and ends, and flow/eco_route.sh routes it in sessions of their own (flow/eco_reroute.tcl).
write_guides $out_dir/$stage.guide
set route_args [list -output_drc $out_dir/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1]
set stopped [catch {tee -variable route_log [list detailed_route {*}$route_args]} route_error]
if {$stopped && ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
    error $route_error
}

# Count the router's remaining markers
proc count_markers {file} {
    if {![file exists $file]} {
        return 0
    }
    set channel [open $file]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $markers
}
set markers [count_markers $out_dir/${stage}_drc.rpt]
if {$stopped || $markers > 0} {
    set action [expr {$stopped ? "DRT-1231 on $pin" : "$markers router violations"}]
    append action ": every signal net routed again on its kept guides in a session of its own"
    puts "$stage: $action"
    unroute_signals $block
    write_db $out_dir/${stage}_reroute.odb
    set report [open $out_dir/${stage}_report.txt a]
    puts $report "$summary; $action"
    close $report
    exit
}
check_antennas -report_file $out_dir/${stage}_antennas.txt
set report [open $out_dir/${stage}_report.txt a]
puts $report $summary
puts $report "$stage: $markers router violations"
close $report
puts "$stage: $markers router violations"
write_db $out_dir/$stage.odb
