# Shift-mode hold repair
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_fast_liberty
read_db $out_dir/5_2_cts.odb
set ::clock_tree_built 1
read_mode_corners shift
set_dont_use_cells
free_hold_buffers
file delete $out_dir/5_3_shift_report.txt $out_dir/5_3_shift_before_report.txt

# Repair hold in the shift mode, in a session of its own since a session with both modes loses the
# port delays' reference pins. Every stage before repairs the functional mode only, where scan_en is
# held at 0, so its paths to the scan enables missed hold by 35 ps (run 28). The buffers go on scan
# enable nets and scan paths, which the functional mode does not time or times already.
estimate_parasitics -placement
read_mode_sdc shift
report_corners 5_3_shift_before shift

# Repair only what the functional mode does not time: scan_en to the scan enables, the SRAM enables
# and the scan ports. Scan inputs, data inputs and gate enables are timed in the functional mode too,
# whose repair at global route keeps setup. Repaired here, where setup has 10 ns, they took 10,550
# hold buffers, and functional setup fell to -972 ps (trial from run 27's placement).
foreach pin {SI D ENA} {
    set_false_path -hold -to [get_pins -quiet */$pin]
}
repair_timing -hold -hold_margin $shift_hold_margin

# Repair slew and capacitance in the shift mode, where scan_en is free, with global route's margins.
# The functional mode holds scan_en at 0, so its repairs see no slew on the scan enable tree, where the
# hold buffers above drove 52 scan enables to 369 ps at the slow corner after routing (sign-off run
# 30). Placement estimates read those nets 1 to 2% below the routed figure (361 against 369 ps).
# The repair's buffers took shift hold at the fast corner from +30.0 to +10.6 ps (trial on run 30's
# tree), so hold is repaired once more after it.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $shift_hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supply_pins 5_3_shift
estimate_parasitics -placement
read_mode_sdc shift
report_corners 5_3_shift shift
write_db $out_dir/5_3_shift.odb
