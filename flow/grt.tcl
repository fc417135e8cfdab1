# Global route
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_fast_liberty
read_db $out_dir/5_3_shift.odb
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells
free_hold_buffers
file delete $out_dir/6_1_grt_report.txt $out_dir/6_1_grt_before_report.txt

# Route signals on M2 to M7 with part of each layer held back
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $out_dir/6_1_grt_congestion.rpt]
set overflow [lindex [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log] end]
if {$overflow eq ""} {
    error "6_1_grt: no overflow figure in the router's report"
}
if {$overflow > 0} {
    error "6_1_grt: $overflow overflow after global routing"
}
puts "6_1_grt: global routing done, overflow $overflow"

# Repair slew and capacitance, setup and then hold from the routed wires, each with a margin that
# detailed routing may take back, and route what the repair changed
estimate_parasitics -global_routing
read_mode_sdc func
report_corners 6_1_grt_before func
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
    -skip_last_gasp

# Repair hold on the global routes with the tree stage's margin. With 22 ps, about 9,500 endpoints were
# inside the margin: on the global routes, where the router updates its routes after every buffer, the
# repair had not finished after 43 minutes, and on the placement's estimates it took 1,394 to 2,149
# buffers, after whose legalization setup fell from +2.7 to -157 ps (run 30).
repair_timing -hold -hold_margin $hold_margin

# Repair slew again after the hold buffers: three of them drove scan inputs at up to 337 ps at the slow
# corner after routing (run 30)
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out_dir/6_1_grt_congestion_hold.rpt

# Antennas: the kit's LEF has no antenna rules, so the check finds nothing unless they change
estimate_parasitics -global_routing
read_mode_sdc func
if {[check_antennas -report_file $out_dir/6_1_grt_antennas.txt]} {
    repair_antennas -iterations 5
    detailed_placement
    check_placement -verbose
    global_route -start_incremental
    global_route -end_incremental -congestion_report_file $out_dir/6_1_grt_congestion_antennas.rpt
}

report_wire_length -global_route -summary
report_corners 6_1_grt func

# Worst paths, read before detailed routing
foreach scene {func func_fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 20 > $out_dir/6_1_grt_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 20 > $out_dir/6_1_grt_hold_$scene.txt
}
set report [open $out_dir/6_1_grt_report.txt a]
puts $report "6_1_grt: global routing overflow $overflow"
close $report
write_guides $out_dir/6_1_grt.guide
write_db $out_dir/6_1_grt.odb
