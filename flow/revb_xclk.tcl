# Revision B's clock crossings with ideal clock pins
#
# The tile drives both clock pins with their rising edges aligned, while the constraints give every input,
# the clock ports too, a BUFx4 driver, whose delay into core_clk's larger pin load puts core_clk 13.4 ps
# later than cfg_clk at the slow corner (run 42, design review W21). This stage times the paths between the
# two clocks with the clock ports undriven, as the hand-off's timing models do, and swaps the data cells of
# each crossing path within the ECO's setup margin to a faster flavour of the same footprint. A swap keeps
# every pin and wire, so the routing and its extraction stay valid.
source flow/common.tcl
source flow/corners.tcl

set stage 6_5_xclk
set input $out_dir/6_4_eco.odb
read_libraries 0
read_fast_liberty
read_db $input
set ::clock_tree_built 1
define_scene func -liberty $liberty_files
define_scene func_fast -liberty $fast_liberty_files
set_routing_rules
set_dont_use_cells

# Load the last routed round's guides: a cell swap marks its nets in the global router (see flow/eco.tcl)
set guides [lsort -dictionary [glob $out_dir/6_4_eco_*.guide]]
read_guides [lindex $guides end]
file delete $out_dir/${stage}_before_report.txt $out_dir/${stage}_report.txt

# Extract the ECO's wires for both corners
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$stage.spef
foreach scene {func func_fast} {
    read_spef -corner $scene $out_dir/$stage.spef
}

# Read the functional constraints with the clock ports undriven
set channel [open constraints/func.sdc]
set text [read $channel]
close $channel
set driven {^(set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y) \[all_inputs\]$}
if {[regsub -all -line -- $driven $text {\1 [all_inputs -no_clocks]} text] != 1} {
    error "$stage: constraints/func.sdc does not drive all inputs with one set_driving_cell line"
}
set sdc_file $out_dir/${stage}_func.sdc
set channel [open $sdc_file w]
puts -nonewline $channel $text
close $channel
tee -variable sdc_log [list read_sdc $sdc_file]
if {[regexp -all -line {^.*WARNING.*$} $sdc_log]} {
    error "$stage: warnings while reading $sdc_file"
}
report_corners ${stage}_before func

set func [sta::find_scene func]
set func_fast [sta::find_scene func_fast]

# Worst setup slack of the paths between the two clocks, either way
proc crossing_slack {} {
    set worst 1e9
    foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 1 -scenes func] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
        }
    }
    return $worst
}
proc figures {} {
    return [list [crossing_slack] [sta::time_sta_ui [sta::worst_slack_scene $::func max]] \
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

# Try a data cell once in its next faster flavour, hold buffers and registers left as they are: keep it
# where the crossings' worst slack rises, the worst setup slack of the design does not fall, and hold at
# the fast corner stays at or above 5 ps (or where it was, when below)
set swaps [dict create]
set tried [dict create]
proc try_swap {name} {
    if {[dict exists $::tried $name]} {
        return
    }
    dict set ::tried $name 1
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] || [regexp {^(HB|SDF|DFF|ICG|DHL|DLL)} $base]} {
        return
    }
    set next ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
    lassign [figures] crossing setup hold
    replace_cell [get_cells $name] [slow_cell $next]
    lassign [figures] crossing_after setup_after hold_after
    if {$crossing_after > $crossing + 0.05 && $setup_after >= min($setup, 0.0) && $hold_after >= min($hold, 5.0)} {
        dict set ::swaps $name $next
        puts [format "%s: %s %s -> %s: crossing setup %.1f -> %.1f ps, hold %.1f -> %.1f ps" $::stage $name \
            $master $next $crossing $crossing_after $hold $hold_after]
    } else {
        replace_cell [get_cells $name] [slow_cell $master]
    }
}

# Swap the data cells of the worst crossing path, from its end back, until the crossings meet the margin
# or a pass swaps nothing
for {set pass 1} {$pass <= 20 && [crossing_slack] < $eco_setup_margin} {incr pass} {
    set before [dict size $swaps]
    # Take each path's cells at once: a later search frees the path ends of an earlier one
    set worst 1e9
    set names {}
    foreach {from to} {cfg_clk core_clk core_clk cfg_clk} {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 1 -scenes func] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if {$slack >= $worst} continue
            set worst $slack
            set names {}
            # Path pins run from the endpoint back, through the launch clock's buffers once past the
            # launching register or SRAM, which ends the data cells
            foreach pin [[$path_end path] pins] {
                set cell [$pin instance]
                if {$cell eq "NULL" || [get_full_name $cell] eq "" || [get_property $pin direction] ne "output"} continue
                set ref [get_property $cell ref_name]
                if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $ref] || $ref in $macro_masters} break
                lappend names [get_full_name $cell]
            }
        }
    }
    foreach name $names {
        if {[crossing_slack] >= $eco_setup_margin} break
        try_swap $name
    }
    if {[dict size $swaps] == $before} break
}
report_corners $stage func

# Apply the swaps to a fresh copy of the ECO's database (see flow/eco.tcl)
set routed [odb::dbDatabase_create]
odb::read_db $routed $input
set routed_block [[$routed getChip] getBlock]
dict for {name master} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
set lines [list [format "%s: crossing setup %.1f ps with the clock ports undriven" $stage [crossing_slack]] \
    "$stage: [dict size $swaps] cells swapped to another threshold voltage"]
set report [open $out_dir/${stage}_report.txt a]
foreach line $lines {
    puts $line
    puts $report $line
}
close $report
odb::write_db $routed $out_dir/$stage.odb
