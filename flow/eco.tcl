# Timing repair on the routed design
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_fast_liberty
read_db $out_dir/6_final.odb
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells
free_hold_buffers
file delete $out_dir/7_eco_before_report.txt $out_dir/7_eco_estimate_report.txt $out_dir/7_eco_report.txt

set block [ord::get_db_block]

# Parasitics: sign-off's own extraction of this layout where it exists, else a fresh one
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff/senlis_rxp"}]
set slow_spef [lindex [glob -nocomplain $signoff_dir/parasitics/SS*.spef] 0]
set fast_spef [lindex [glob -nocomplain $signoff_dir/parasitics/FF*.spef] 0]
if {$slow_spef ne "" && $fast_spef ne ""} {
    puts "7_eco: parasitics from $slow_spef and $fast_spef"
    read_spef -corner func $slow_spef
    read_spef -corner func_fast $fast_spef
} else {
    puts "7_eco: no parasitics from sign-off in $signoff_dir, extracting"
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out_dir/7_eco_before.spef
    foreach scene {func func_fast} {
        read_spef -corner $scene $out_dir/7_eco_before.spef
    }
}
read_mode_sdc func
report_corners 7_eco_before func

# Record every cell's master and place, to find what the repair touches
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair on global-route estimates, with incremental global routing of the changes
remove_fillers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing
read_mode_sdc func
report_corners 7_eco_estimate func
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
    -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Drop the wires of every net whose pins were added, resized or moved, so the router redoes them
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "7_eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out_dir/7_eco_congestion.rpt

# Route, fill and connect
detailed_route -output_drc $out_dir/7_eco_drc.rpt -verbose 1
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins 7_eco

write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def
write_verilog $out_dir/7_eco.v

# Timing after the round, from a fresh extraction
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/7_eco.spef
foreach scene {func func_fast} {
    read_spef -corner $scene $out_dir/7_eco.spef
}
read_mode_sdc func
report_corners 7_eco func
