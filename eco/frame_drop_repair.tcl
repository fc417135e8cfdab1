# Release 1.1 timing repair on the edited, routed database
#
# Sign-off times the clock ports driven by the constraints' BUFx4, and the tile drives them itself. The
# edit's new paths are repaired in both views: hold in the driven view to the ECO's margin, and the paths
# between the clocks with the ports undriven until 1.0's clock pin window holds. Setup misses anywhere are
# repaired by threshold voltage swaps, which keep every cell in place and every wire.
source flow/common.tcl
source flow/corners.tcl
source eco/frame_drop_common.tcl

set stage 7_2_repair
set input $out_dir/7_1_edit.odb
read_libraries 0
read_fast_liberty
read_db $input
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells
free_hold_buffers
file delete $out_dir/${stage}_report.txt
proc note {line} {
    global out_dir stage
    puts $line
    set report [open $out_dir/${stage}_report.txt a]
    puts $report $line
    close $report
}

# Start the global router from the edit's guides: a swap or a buffer marks its nets there
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_guides $out_dir/7_1_edit.guide
global_route -start_incremental

# Extract in a session of its own, which leaves this session's wires as they are
set ::env(EXTRACT_DB) $input
set ::env(EXTRACT_SPEF) $out_dir/$stage.spef
exec openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
source $platform/setRC.tcl
estimate_parasitics -placement
foreach scene {func func_fast} {
    read_spef -corner $scene $out_dir/$stage.spef
}
read_mode_sdc func
report_corners ${stage}_before func
set func [sta::find_scene func]
set func_fast [sta::find_scene func_fast]

# Endpoints of the new paths: the new flops' data and scan inputs, the read data registers that the edit
# feeds, and the scan inputs that the relink moved
set new_ends {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *drop_stretch* $name] || [string match *frame_drop* $name]} {
        lappend new_ends $name/D $name/SI
    }
}
foreach net [$block getNets] {
    if {![string match eco_fd_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] in {D SI}} {
            lappend new_ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set new_ends [lsort -unique $new_ends]
note "$stage: [llength $new_ends] endpoints on new paths"

# Hold buffers on new paths alone, from the fastest kind up, while setup keeps its reserve
set hold_margin 5.0
set hold_setup_reserve 60.0
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc slow_cell {name} {
    foreach cell [get_lib_cells -quiet */$name] {
        if {[string match *_SS_* [[$cell liberty_library] name]]} {
            return $cell
        }
    }
    error "$::stage: no slow-corner view of $name"
}
set added {}
proc hold_buffer {endpoint wanted slack_of} {
    global hold_cells hold_setup_reserve added block
    set pin [get_pins $endpoint]
    set before [$slack_of $pin]
    if {$before >= $wanted} {
        return
    }
    set count [expr {[llength $added] + 1}]
    insert_buffer -load_pins $pin -buffer_cell [slow_cell [lindex $hold_cells 0]] \
        -buffer_name eco_fd_hold_$count -net_name eco_fd_hold_net_$count
    set buffer [get_cells eco_fd_hold_$count]
    set kept [lindex $hold_cells 0]
    foreach cell [lrange $hold_cells 1 end] {
        if {[$slack_of $pin] >= $wanted} break
        replace_cell $buffer [slow_cell $cell]
        if {[get_property $pin slack_max] < $hold_setup_reserve} {
            replace_cell $buffer [slow_cell $kept]
            break
        }
        set kept $cell
    }
    lappend added [$block findInst eco_fd_hold_$count]
    touch [[[$block findInst eco_fd_hold_$count] findITerm A] getNet]
    touch [[[$block findInst eco_fd_hold_$count] findITerm Y] getNet]
    note [format "%s: %s hold %.1f -> %.1f ps (wanted %.1f), %s" $::stage $endpoint $before [$slack_of $pin] $wanted \
        [get_property $buffer ref_name]]
}
proc driven_hold {pin} {
    return [get_property $pin slack_min]
}
foreach endpoint $new_ends {
    hold_buffer $endpoint $hold_margin driven_hold
}

# The paths between the clocks with the clock ports undriven: the worst setup and hold slack each way
set channel [open constraints/func.sdc]
set text [read $channel]
close $channel
set driven {^(set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y) \[all_inputs\]$}
if {[regsub -all -line -- $driven $text {\1 [all_inputs -no_clocks]} text] != 1} {
    error "$stage: constraints/func.sdc does not drive all inputs with one set_driving_cell line"
}
set undriven_sdc $out_dir/${stage}_undriven.sdc
set channel [open $undriven_sdc w]
puts -nonewline $channel $text
close $channel
proc read_undriven {} {
    tee -variable sdc_log [list read_sdc $::undriven_sdc]
    if {[regexp -all -line {^.*WARNING.*$} $sdc_log]} {
        error "$::stage: warnings while reading $::undriven_sdc"
    }
}
proc crossing {from to kind scene} {
    set worst 1e9
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
        -group_path_count 1 -scenes $scene] {
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}

# 1.0's clock pin window: cfg_clk late by up to WINDOW_LATE or early by up to WINDOW_EARLY ps. A late
# cfg_clk edge costs setup from cfg_clk to core_clk and hold from core_clk to cfg_clk; an early one the
# other two.
set late $::env(WINDOW_LATE)
set early $::env(WINDOW_EARLY)
proc window_figures {} {
    return [list [crossing cfg_clk core_clk max func] [crossing core_clk cfg_clk min func_fast] \
        [crossing core_clk cfg_clk max func] [crossing cfg_clk core_clk min func_fast]]
}
read_undriven
lassign [window_figures] late_setup late_hold early_setup early_hold
note [format "%s: undriven clock ports before repair: cfg_clk to core_clk setup %.1f ps, core_clk to cfg_clk hold %.1f ps (late bound %.1f); core_clk to cfg_clk setup %.1f ps, cfg_clk to core_clk hold %.1f ps (early bound %.1f)" \
    $stage $late_setup $late_hold $late $early_setup $early_hold $early]

# Hold of the new paths from core_clk to cfg_clk, undriven, to the late bound and a picosecond. Only paths
# captured by cfg_clk count: the query from core_clk also returns core_clk's own paths into core_clk
# endpoints, which the window does not bound.
proc undriven_hold {pin} {
    set worst 1e9
    foreach path_end [find_timing_paths -from [get_clocks core_clk] -to $pin -path_delay min -scenes func_fast] {
        if {[get_name [$path_end target_clk]] ne "cfg_clk"} continue
        set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
    }
    return $worst
}
foreach endpoint $new_ends {
    hold_buffer $endpoint [expr {$late + 1.0}] undriven_hold
}
lassign [window_figures] late_setup late_hold early_setup early_hold
set window_line [format "%s: undriven clock ports: cfg_clk to core_clk setup %.1f ps, core_clk to cfg_clk hold %.1f ps (late bound %.1f); core_clk to cfg_clk setup %.1f ps, cfg_clk to core_clk hold %.1f ps (early bound %.1f)" \
    $stage $late_setup $late_hold $late $early_setup $early_hold $early]
note $window_line
# The window was published to 0.1 ps, from these same four figures of 1.0
proc short_of {figure bound} {
    return [expr {round($figure * 10.0) < round($bound * 10.0)}]
}
if {[short_of $late_setup $late] || [short_of $late_hold $late] || [short_of $early_setup $early] || [short_of $early_hold $early]} {
    error "$stage: the clock pin window of 1.0 does not hold with the clock ports undriven"
}

# Back to the driven view: threshold voltage swaps on the failing paths, a cell kept only where the
# worst setup slack rises and hold stays at its margin (or where it was, when below)
read_mode_sdc func
set swaps 0
proc worst {} {
    return [list [sta::time_sta_ui [sta::worst_slack_scene $::func max]] [sta::time_sta_ui [sta::worst_slack_scene $::func_fast min]]]
}
for {set pass 1} {$pass <= 50} {incr pass} {
    lassign [worst] setup hold
    if {$setup >= 0} break
    set before $swaps
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1 -scenes func] {
        foreach pin [[$path_end path] pins] {
            set cell [$pin instance]
            if {$cell eq "NULL" || [get_full_name $cell] eq "" || [get_property $pin direction] ne "output"} continue
            set master [get_property $cell ref_name]
            if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $master] || $master in $macro_masters} break
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [string match HB* $base]} continue
            set next ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
            replace_cell $cell [slow_cell $next]
            lassign [worst] setup_after hold_after
            if {$setup_after > $setup + 0.05 && $hold_after >= min($hold, $hold_margin)} {
                incr swaps
                note [format "%s: %s %s -> %s, setup %.1f -> %.1f ps" $stage [get_full_name $cell] $master $next $setup $setup_after]
                set setup $setup_after
            } else {
                replace_cell $cell [slow_cell $master]
            }
        }
    }
    if {$swaps == $before} break
}
report_corners $stage func

# Place and route the hold buffers, if any. Swaps keep their pins and wires.
if {[llength $added]} {
    place_cells $added
    global_connect
    check_supply_pins $stage
    check_placement -verbose
    route_touched
}
lassign [worst] setup hold
note [format "%s: %d hold buffers, %d swaps; setup %.1f ps, hold %.1f ps before the new wires' extraction" \
    $stage [llength $added] $swaps $setup $hold]
write_db $out_dir/$stage.odb
