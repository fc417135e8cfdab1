# Setup repair on the legal placement
source flow/common.tcl

read_libraries 0
read_db $out_dir/4_1_place.odb
read_modes
set_routing_rules
set_dont_use_cells
estimate_parasitics -placement
report_stage 4_place_before

# Repair setup by sizing, threshold voltage swaps and buffering, then legalize what moved. With the
# logic mapped for delay, about 3,000 endpoints miss by up to 170 ps here, and repair takes a few
# minutes. Run in the placement session, after timing-driven placement, it counted 21,329 failing
# endpoints and stopped at -45 ps, so it has a session of its own.
repair_timing -setup -repair_tns 100 -max_passes 10000
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Every new buffer on the supplies
global_connect
check_supply_pins 4_place

report_stage 4_place
write_db $out_dir/4_place.odb

# Picture of the placed cells and macros, without the power grid
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/* false} $out_dir/4_place.png
puts "4_place: picture in $out_dir/4_place.png"
