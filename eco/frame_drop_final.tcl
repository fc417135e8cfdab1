# Release 1.1 final views
#
# The outputs keep 1.0's names (6_final.*), so that the report, GDS and hand-off scripts serve 1.1 as they
# are. Only the gaps that the edit left in the rows are filled; 1.0's fill stays where it was.
source flow/common.tcl

set stage 6_final
read_libraries 0
read_db $out_dir/7_2_repair.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill the gaps
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins $stage

# Views, then extraction with the platform's rules
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
file copy -force constraints/func.sdc $out_dir/6_final.sdc
file copy -force constraints/shift.sdc $out_dir/6_final_shift.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# Every signal net with two or more pins has extracted parasitics
set joined 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr joined
    }
}
if {[catch {exec grep -c {^\*D_NET } $out_dir/6_final.spef} extracted]} {
    error "$stage: no D_NET in $out_dir/6_final.spef"
}
if {$extracted < $joined} {
    error "$stage: [expr {$joined - $extracted}] of $joined nets with two or more pins have no extracted parasitics"
}
puts "$stage: all $joined nets with two or more pins extracted"

# Wire length and the edit's figures
tee -variable length_log [list report_wire_length -detailed_route -summary]
set report [open $out_dir/6_final_report.txt w]
puts $report [string trim $length_log]
foreach file {7_1_edit_report.txt 7_2_repair_report.txt} {
    puts $report [string trim [exec cat $out_dir/$file]]
}
close $report

# Pictures: the whole layout, and the edited cells with 4 um around them
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $out_dir/6_final.png
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach inst [$block getInsts] {
    if {![string match eco_fd_* [$inst getName]] && ![regexp {drop_stretch|frame_drop} [$inst getName]]} continue
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set area [lmap value [list $x0 $y0 $x1 $y1] sign {-1 -1 1 1} {expr {$value / double($dbu) + 4.0 * $sign}}]
save_image -area $area -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/6_final_edit.png
puts "$stage: pictures in $out_dir/6_final.png and $out_dir/6_final_edit.png"
