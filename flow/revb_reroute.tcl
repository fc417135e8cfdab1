# Revision B's ECO reroute
source flow/common.tcl

# Read the round's database with every signal net unrouted, and its guides
set stage 6_4_eco_$::env(ECO_ROUND)
read_libraries 0
read_db $out_dir/${stage}_reroute.odb
set_routing_rules
read_guides $out_dir/${stage}_reroute.guide

# Route every signal net, as the detailed route stage does
file delete $out_dir/${stage}_drc.rpt
detailed_route -output_drc $out_dir/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $out_dir/${stage}_antennas.txt

# Count the router's remaining markers and end the round
set markers 0
if {[file exists $out_dir/${stage}_drc.rpt]} {
    set channel [open $out_dir/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set report [open $out_dir/${stage}_report.txt a]
puts $report "$stage: $markers router violations"
close $report
puts "$stage: $markers router violations"
if {$markers > 0} {
    error "$stage: $markers router violations after the ECO"
}
write_db $out_dir/$stage.odb
file delete $out_dir/${stage}_reroute.odb $out_dir/${stage}_reroute.guide
