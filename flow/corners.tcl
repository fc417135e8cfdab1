# Settings of the stages after placement

# Fast corner: the kit's FF views of the same release as the slow ones (the later SIMPLE view of
# 250407 is left out), SRAMs by their only view, whose derate the SDCs set
set fast_liberty_files {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend fast_liberty_files {*}[lsearch -all -inline -not [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_2*.lib.gz] *_250407*]
    }
    lappend fast_liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
foreach macro $macro_masters {
    lappend fast_liberty_files $lib_dir/$macro.lib
}

# Clock buffers in the flops' Vt (LVT)
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set sram_leaf_buffer BUFx8_ASAP7_75t_L

# Free the kit's hold buffers (HB1xp67 to HB4xp67) for hold repair, which the weak-drive rule of the
# placement stage keeps out. Without them, 17,320 plain buffers left hold at -41.6 ps (run 25).
proc free_hold_buffers {} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Margins of repair, in ps. Detailed routing took 10 to 17 ps of hold back from global route (run 27),
# so global route repairs setup with a margin, and hold with the tree's. After the tree, a setup margin
# of 20 ps left many paths just below zero, and hold repair, which makes no setup path fail, then
# stopped at -100 ps on scan inputs (trial of run 30), so that stage repairs setup to zero. The ECO's
# swaps aim a little above zero. Shift-mode hold is repaired on its own after the tree.
set setup_margin 0
set hold_margin 15
set grt_setup_margin 15
set eco_setup_margin 5
set shift_hold_margin 30

# The FF Liberty is read before the first scene is defined, since OpenSTA reads no library into a
# session with scenes
proc read_fast_liberty {} {
    global fast_liberty_files
    suppress_message STA 1212
    foreach lib $fast_liberty_files {
        read_liberty $lib
    }
}

# One mode at the slow corner (scene MODE) and the fast one (MODE_fast). After the tree each session
# times one mode, since OpenSTA drops the -reference_pin of every port delay in a session with several
# modes. The functional mode times the scan paths too, whose hold does not depend on the period.
# Layer RC is set per scene, so it follows the scenes.
proc read_mode_corners {mode} {
    global liberty_files fast_liberty_files
    define_scene $mode -liberty $liberty_files
    define_scene ${mode}_fast -liberty $fast_liberty_files
    set_routing_rules
    read_mode_sdc $mode
}

# Read a mode's SDC, again once the tree is built or the parasitics change, for port delays against
# the mean clock arrival
proc read_mode_sdc {mode} {
    tee -variable sdc_log [list read_sdc constraints/$mode.sdc]
    set warnings [regexp -all -line {^.*WARNING.*$} $sdc_log]
    if {$warnings > 0} {
        error "constraints/$mode.sdc: $warnings warnings while reading"
    }
}

# Cells, area, utilization and SLVT share, setup and hold of one mode at both corners, and pins over
# their slew or capacitance limit
proc report_corners {stage mode} {
    global out_dir
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [instance_areas 1] cell_area macro_area cells slvt
    set lines [list [format "%s: %d cells, %.0f um2 of cells, %.0f um2 of macros, utilization %.1f%%, SLVT %.1f%% of cells" \
        $stage $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / ([$core dx] * double([$core dy]))}] \
        [expr {100.0 * $slvt / max($cells, 1)}]]]
    foreach scene [list $mode ${mode}_fast] {
        set handle [sta::find_scene $scene]
        lappend lines [format "%s: scene %-10s setup WNS %8.1f ps TNS %12.1f ps, hold WNS %7.1f ps TNS %10.1f ps" $stage $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    }
    lappend lines [format "%s: pins over their slew limit %d, over their capacitance limit %d" $stage \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set report [open $out_dir/${stage}_report.txt a]
    foreach line $lines {
        puts $line
        puts $report $line
    }
    close $report
}

# Repair setup on every failing endpoint (percent of them, with SETUP_REPAIR_TNS) within this many passes
set setup_repair_tns [expr {[info exists ::env(SETUP_REPAIR_TNS)] ? $::env(SETUP_REPAIR_TNS) : 100}]
set setup_repair_passes 100

# Swaps in the ECO are cheap, and it takes as many passes as it needs
set eco_repair_passes 10000

# Global routing resources left to the router on each signal layer: M2 shares its tracks with the rails,
# and M5 and M6 carry the straps
set layer_adjustments {M2 0.5 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.2}

# Fill, largest first, in every Vt, since the detailed placer fills beside each cell with its own Vt
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
