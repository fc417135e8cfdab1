# Revision B global route, repaired on calibrated estimates
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_fast_liberty
read_db $out_dir/5_3_shift.odb
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells
free_hold_buffers

# Let the repairs size and swap the scan registers. On run 56's global route the worst paths started at
# the context allocation queue's registers (SDFHx1, LVT, 80 ps from clock to output) and ran through 27
# SLVT cells into the descriptor cache; with these registers free, a trial repair on that database
# changed 26 of them and met setup with the stage's margin, where the same repair without them stopped
# at -20.8 ps.
unset_dont_use [get_lib_cells */SDFH*_ASAP7_75t_*]
file delete $out_dir/6_1_grt_report.txt $out_dir/6_1_grt_calibrated_before_report.txt \
    $out_dir/6_1_grt_congestion_calibrated.rpt $out_dir/6_1_grt_congestion_rerouted.rpt

# Route signals with the stage's layer adjustments
proc route_overflow {route_log} {
    set overflow [lindex [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log] end]
    if {$overflow eq "" || $overflow > 0} {
        error "revb_grt: overflow '$overflow' after global routing"
    }
    return $overflow
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_log [list global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $out_dir/6_1_grt_congestion.rpt]
set overflow [route_overflow $route_log]
puts "revb_grt: global routing done, overflow $overflow"

# Scale the platform's layer and via resistance and capacitance. On run 34's routed database the
# platform's values read 1,348 near-critical endpoints 12.0 ps better at the median than the
# extraction (standard deviation 8.5 ps), and the worst routed endpoint 35.7 ps better: global route
# met -10.8 ps and detailed routing -29.1 ps. Capacitance x1.06 took the median to -1.1 ps at a
# deviation of 8.4 ps; resistance x1.2 took it to +0.1 ps but spread it to 10.1 ps, via resistance x3
# to +7.5 ps at 8.6 ps.
lassign [split $::env(REVB_WIRE_SCALE) ,] resistance_scale capacitance_scale via_scale
rename set_layer_rc platform_set_layer_rc
proc set_layer_rc {args} {
    global resistance_scale capacitance_scale via_scale
    set scaled {}
    set via [expr {[lsearch -exact $args -via] >= 0}]
    foreach {option value} $args {
        switch -- $option {
            -resistance { set value [expr {$value * ($via ? $via_scale : $resistance_scale)}] }
            -capacitance { set value [expr {$value * $capacitance_scale}] }
        }
        lappend scaled $option $value
    }
    platform_set_layer_rc {*}$scaled
}
source $platform/setRC.tcl
rename set_layer_rc {}
rename platform_set_layer_rc set_layer_rc
puts "revb_grt: layer resistance x$resistance_scale, capacitance x$capacitance_scale, via resistance x$via_scale"

estimate_parasitics -global_routing
read_mode_sdc func
report_corners 6_1_grt_calibrated_before func

# Repair slew, setup and hold on the scaled estimates, with revision A's margins, and setup again: run
# 56's hold buffers took setup from -20.6 to -29.0 ps, and a second repair after them reached -21.1 ps
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
    -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin
repair_timing -setup -setup_margin $grt_setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
    -skip_last_gasp -skip_buffer_removal
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement -verbose

# Route the repaired nets, and route every net again if that leaves congestion. Run 55's incremental
# route after the repair stopped with GRT-0116 on a placement whose first route had no overflow.
tee -variable route_log [list global_route -end_incremental -allow_congestion \
    -congestion_report_file $out_dir/6_1_grt_congestion_calibrated.rpt]
if {[regexp {GRT-0115} $route_log] || [file exists $out_dir/6_1_grt_congestion_calibrated.rpt]} {
    if {[file exists $out_dir/6_1_grt_congestion_calibrated.rpt]} {
        set markers [open $out_dir/6_1_grt_congestion_calibrated.rpt]
        set lines [split [read $markers] "\n"]
        close $markers
        puts "revb_grt: incremental route left congestion, first lines of its report:"
        puts [join [lrange $lines 0 40] "\n"]
    } else {
        puts "revb_grt: incremental route left congestion (GRT-0115) and wrote no congestion report"
    }
    tee -variable route_log [list global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $out_dir/6_1_grt_congestion_rerouted.rpt]
    set overflow [route_overflow $route_log]
    puts "revb_grt: every net routed again, overflow $overflow"
}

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
file delete $out_dir/6_1_grt_report.txt
report_corners 6_1_grt func
set report [open $out_dir/6_1_grt_report.txt a]
puts $report "6_1_grt: global routing overflow $overflow, estimates with resistance x$resistance_scale, capacitance x$capacitance_scale, via resistance x$via_scale"
close $report
foreach scene {func func_fast} {
    report_checks -path_delay max -scenes $scene -format end -group_path_count 20 > $out_dir/6_1_grt_setup_$scene.txt
    report_checks -path_delay min -scenes $scene -format end -group_path_count 20 > $out_dir/6_1_grt_hold_$scene.txt
}
write_guides $out_dir/6_1_grt.guide
write_db $out_dir/6_1_grt.odb
