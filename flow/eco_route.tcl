# Buffer ECO on the routed database
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_fast_liberty
read_db $out_dir/6_3_eco.odb
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells
free_hold_buffers
file delete $out_dir/6_4_eco_before_report.txt $out_dir/6_4_eco_report.txt $out_dir/6_4_eco_drc.rpt

# Extract the routed wires in a session of their own: extract_parasitics rewrites the wires it reads,
# and detailed routing after it in the same session began with 3.9 million violations (trial of run 31)
set ::env(EXTRACT_DB) $out_dir/6_3_eco.odb
set ::env(EXTRACT_SPEF) $out_dir/6_4_eco_before.spef
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
source $platform/setRC.tcl
foreach scene {func func_fast} {
    read_spef -corner $scene $out_dir/6_4_eco_before.spef
}
read_mode_sdc func
report_corners 6_4_eco_before func

# List the endpoints within 5 ps of hold at the fast corner, from the report, since walking the path
# objects aborted a session (signal 6, ECO stage)
set eco_hold_margin 5.0
tee -variable hold_report -quiet [list report_checks -path_delay min -scenes func_fast -format end \
    -group_path_count 1000 -slack_max $eco_hold_margin]
set hold_ends {}
foreach {line endpoint slack} [regexp -all -inline -line {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)} $hold_report] {
    lappend hold_ends $endpoint $slack
}

# Note the master and place of every cell and the pins of every net, to find what the edits touch
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_guides $out_dir/6_1_grt.guide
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
        error "6_4_eco: endpoint $endpoint not found"
    }
    set setup [get_property $pin slack_max]
    if {$setup < $hold_setup_reserve} {
        puts "6_4_eco: $endpoint hold $slack ps left, setup slack $setup ps below the reserve"
        continue
    }
    incr added
    insert_buffer -load_pins $pin -buffer_cell [slow_cell [lindex $hold_cells 0]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    set kept [lindex $hold_cells 0]
    foreach cell [lrange $hold_cells 1 end] {
        if {[get_property $pin slack_min] >= $eco_hold_margin} break
        replace_cell [get_cells $buffer] [slow_cell $cell]
        if {[get_property $pin slack_max] < $hold_setup_reserve} {
            replace_cell [get_cells $buffer] [slow_cell $kept]
            break
        }
        set kept $cell
    }
    puts [format "6_4_eco: %s hold %.1f -> %.1f ps, setup %.1f -> %.1f ps, %s" $endpoint $slack \
        [get_property $pin slack_min] $setup [get_property $pin slack_max] [get_property [get_cells $buffer] ref_name]]
}

# Repair slew from the extracted wires, and setup with the swaps' margin, keeping every hold buffer.
# Detailed routing took one net from under 288 ps at global route to 334 ps (run 31).
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
set_dont_touch $hold_buffers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
    -skip_last_gasp -skip_buffer_removal

# Release the hold buffers, which global_connect skips and leaves unconnected while they are untouchable
unset_dont_touch $hold_buffers

# Legalize the new and resized cells alone: every other cell keeps its place and its wires
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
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
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [$inst getName]
        if {![dict exists $cells_before $cell] || [dict get $cells_before $cell] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            set changed 1
        }
    }
    if {$changed && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
    }
}
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        incr cells_changed
    }
}
puts "6_4_eco: $added hold buffers, $cells_changed new, moved or changed cells, [llength $touched] nets to route again"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $out_dir/6_4_eco_congestion.rpt
global_connect
check_supply_pins 6_4_eco
if {[llength $touched]} {
    detailed_route -output_drc $out_dir/6_4_eco_drc.rpt -drc_report_iter_step 10 -verbose 1
}
check_antennas -report_file $out_dir/6_4_eco_antennas.txt

# Count the router's remaining markers
set markers 0
if {[file exists $out_dir/6_4_eco_drc.rpt]} {
    set channel [open $out_dir/6_4_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
write_db $out_dir/6_4_eco.odb

# Report from a new extraction, once the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_4_eco_after.spef
foreach scene {func func_fast} {
    read_spef -corner $scene $out_dir/6_4_eco_after.spef
}
read_mode_sdc func
report_corners 6_4_eco func
set report [open $out_dir/6_4_eco_report.txt a]
puts $report "6_4_eco: $added hold buffers, $cells_changed cells placed again, [llength $touched] nets routed again, $markers router violations"
close $report
puts "6_4_eco: $markers router violations"
if {$markers > 0} {
    error "6_4_eco: $markers router violations after the ECO"
}
