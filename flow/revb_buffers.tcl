# Revision B: revision A's buffers out
source flow/common.tcl

read_libraries 0
read_db $out_dir/2_floorplan.odb
read_modes
set block [ord::get_db_block]

# Take out revision A's repair and hold buffers, which were sized and placed for revision A's outline,
# and keep its port buffers; revision B's stages buffer its paths again. Left in, their chains held the
# direct-write data registers 30 ps short after placement and 42 ps at global route (run 32); taken out,
# placement met setup within 1 ps (trial of run 32).
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        && [regexp {^(rebuffer|split|place|wire|hold|eco_hold_|eco_drive_)[0-9]} [$inst getName]]} {
        lappend buffers [$inst getName]
    }
}
# Name each buffer: remove_buffers with no argument takes out every buffer
if {[llength $buffers] == 0} {
    error "revb_buffers: no repair or hold buffer of revision A found"
}
remove_buffers {*}$buffers
puts "revb_buffers: revision B without [llength $buffers] of revision A's repair and hold buffers"

report_stage 2_floorplan
write_db $out_dir/2_floorplan.odb
