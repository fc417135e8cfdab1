# Global placement and legalization
source flow/common.tcl

read_libraries 0
read_db $out_dir/3_pdn.odb
read_modes
set_routing_rules
set_dont_use_cells
check_constraints 4_1_place
check_macros 4_1_place

# Limit fanout during repair, so that scan_en and the reset fan-outs, some 25,000 loads, are buffered
# as trees; slew repair alone strings such a net into a chain of buffers several nanoseconds long
foreach mode {func shift} {
    set_mode $mode
    set_max_fanout 24 [current_design]
}
set_mode func

# Global placement, timing-driven over both modes. Each timing-driven iteration repairs and rebuffers
# every net, about ten minutes at 60,000 cells, so the placer weights nets once, at 30% overflow.
set density 0.60
tee -variable placer_log [list global_placement -timing_driven -density $density -timing_driven_net_reweight_overflow {30}]
set overflow [lindex [regexp -all -inline -line {^\s*\d+ \|\s+([0-9.]+) \|} $placer_log] end]
puts "4_1_place: global placement done, overflow $overflow"

# Buffer long nets and fix slew, capacitance and fanout from the placed wires
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Every new buffer on the supplies
global_connect
check_supply_pins 4_1_place

report_stage 4_1_place
set report [open $out_dir/4_1_place_report.txt a]
puts $report "4_1_place: global placement overflow $overflow"
close $report
write_db $out_dir/4_1_place.odb
