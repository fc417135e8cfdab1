# Timing repair on the routed database
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_fast_liberty
read_db $out_dir/6_2_route.odb
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells

# Load the global routes: a cell swap marks its nets in the global router, which crashed without them
# (signal 11 in addDirtyNet)
read_guides $out_dir/6_1_grt.guide
file delete $out_dir/6_3_eco_before_report.txt $out_dir/6_3_eco_report.txt

# Parasitics of the routed wires, with the platform's rules, for both corners
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_3_eco_before.spef
foreach scene {func func_fast} {
    read_spef -corner $scene $out_dir/6_3_eco_before.spef
}
read_mode_sdc func
report_corners 6_3_eco_before func

# Swap cells on failing paths to a faster flavour of the same footprint. Pins and outlines stay where
# they are, so every wire stays routed and no cell moves; the parasitics of the wires still hold.
# Buffering and sizing after routing stopped with RSZ-0074 (run 24).
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Keep the clock tree, and every cell on a failing path whose output has under 30 ps of hold slack at
# either corner, out of the swaps. A swapped hold buffer that fed a scan input as well as logic broke
# hold by 41 ps in a trial on the globally routed database.
set kept 0
set on_paths [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 \
    -scenes func] {
    foreach pin [[$path_end path] pins] {
        dict set on_paths [get_full_name [$pin instance]] 1
    }
}
dict for {name _} $on_paths {
    set cell [get_cells $name]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set keep 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set keep 1
        }
        if {[get_property $pin slack_min] < 30.0} {
            set keep 1
        }
    }
    if {$keep} {
        set_dont_touch $cell
        incr kept
    }
}
puts "6_3_eco: [dict size $on_paths] cells on failing paths, $kept of them kept out of the swaps"

# Keep the hold buffers as they are: the swap may take one to a plain buffer of the same size
set hold_buffers [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
if {[llength $hold_buffers]} {
    set_dont_touch $hold_buffers
}
puts "6_3_eco: [llength $hold_buffers] hold buffers kept out of the swaps"
# Slow the paths that miss hold at the fast corner: from each failing endpoint, walk back through the
# drivers to the first cell that can take the next higher threshold voltage (SLVT to LVT, LVT to RVT)
# with 25 ps of setup slack left at the slow corner. Detailed routing takes 10 to 17 ps of hold back
# from global route (run 27), and no buffer can be added here. Endpoints come from the report, since a
# walk over the path objects that find_timing_paths returns aborted the session (signal 6).
set hold_setup_reserve 25.0
tee -variable hold_report -quiet [list report_checks -path_delay min -scenes func_fast -format end -group_path_count 1000]
set hold_swaps [dict create]
foreach {line endpoint} [regexp -all -inline -line {^(\S+/\S+) \(\S+\)\s+\S+\s+\S+\s+-[0-9.]+ \(VIOLATED\)} $hold_report] {
    set pin_name [string range $endpoint [expr {[string last / $endpoint] + 1}] end]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $endpoint 0 [expr {[string last / $endpoint] - 1}]]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    for {set step 0} {$step < 6 && $iterm ne "NULL"} {incr step} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} break
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set name [$cell getName]
        set output [get_pins $name/[[$driver getMTerm] getName]]
        if {![$cell isDoNotTouch] && [regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$cell getMaster] getName] -> base vt]
            && [get_property $output slack_max] >= $hold_setup_reserve} {
            foreach lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]] {
                if {[string match *_SS_* [[$lib_cell liberty_library] name]]} {
                    dict set hold_swaps $name $lib_cell
                }
            }
            if {[dict exists $hold_swaps $name]} break
        }

        # Step back through the input with the least hold slack
        set next "NULL"
        set least ""
        foreach input [$cell getITerms] {
            if {[$input getIoType] ne "INPUT" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] in {POWER GROUND}} continue
            set slack [get_property [get_pins $name/[[$input getMTerm] getName]] slack_min]
            if {[string is double -strict $slack] && ($least eq "" || $slack < $least)} {
                set least $slack
                set next $input
            }
        }
        set iterm $next
    }
}
dict for {name lib_cell} $hold_swaps {
    replace_cell [get_cells $name] $lib_cell
}
puts "6_3_eco: [dict size $hold_swaps] cells swapped to a higher threshold voltage on paths that miss hold"

# Setup swaps
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -repair_tns $setup_repair_tns \
    -max_passes $eco_repair_passes -skip_last_gasp

# Only threshold voltage swaps, and nothing else
set swaps {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        error "6_3_eco: new instance $name"
    }
    set before [dict get $masters_before $name]
    set now [[$inst getMaster] getName]
    if {$before eq $now} continue
    if {[regsub {_ASAP7_75t_(R|L|SL)$} $before ""] ne [regsub {_ASAP7_75t_(R|L|SL)$} $now ""]} {
        error "6_3_eco: $name changed from $before to $now, not a threshold voltage swap"
    }
    lappend swaps $name $now
}
if {[dict size $masters_before] != [llength [[ord::get_db_block] getInsts]]} {
    error "6_3_eco: the number of instances changed"
}

# Apply the swaps to a fresh copy of the routed database. Its timing is not reported here: the resizer's
# estimate after the swaps read 0.0 ps where extraction found -52.4 ps (run 29), so the final stage's
# extraction gives the figure. The resizer's swaps left 580 nets whose
# wires no longer reached their pins in the database (extraction skipped them), while a plain
# master swap keeps every wire joined.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out_dir/6_2_route.odb
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
set report [open $out_dir/6_3_eco_report.txt a]
puts $report "6_3_eco: [expr {[llength $swaps] / 2}] cells swapped to another threshold voltage"
close $report
puts "6_3_eco: [expr {[llength $swaps] / 2}] cells swapped to another threshold voltage"
odb::write_db $routed $out_dir/6_3_eco.odb
