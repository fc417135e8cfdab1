# Fill, final views and extraction
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_db $out_dir/6_4_eco.odb

# Fill every gap in the rows
filler_placement $fill_cells
check_placement -verbose
global_connect
check_supply_pins 6_final

# Views, written before extraction, which drops the router's patches. The SDCs handed off are the
# committed ones, which time the built tree by themselves.
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog $out_dir/6_final.v
file copy -force constraints/func.sdc $out_dir/6_final.sdc
file copy -force constraints/shift.sdc $out_dir/6_final_shift.sdc

# Extract with the platform's rules
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final.spef

# Every signal net with two or more pins has extracted parasitics, which it lacks when its wires do not
# reach its pins
set joined 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
        incr joined
    }
}
if {[catch {exec grep -c {^\*D_NET } $out_dir/6_final.spef} extracted]} {
    error "6_final: no D_NET in $out_dir/6_final.spef"
}
if {$extracted < $joined} {
    error "6_final: [expr {$joined - $extracted}] of $joined nets with two or more pins have no extracted parasitics"
}
puts "6_final: all $joined nets with two or more pins extracted"

# Wire length and the router's markers
tee -variable length_log [list report_wire_length -detailed_route -summary]
set report [open $out_dir/6_final_report.txt w]
puts $report [string trim $length_log]
puts $report [string trim [exec cat $out_dir/6_2_route_report.txt]]
puts $report [string trim [exec tail -n 1 $out_dir/6_4_eco_report.txt]]
close $report

# Picture of the layout, without the power grid, 900 pixels wide for the README (at 1600 the routed
# layout of run 30 took 2.0 MB)
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $out_dir/6_final.png
puts "6_final: picture in $out_dir/6_final.png"
