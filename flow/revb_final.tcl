# Revision B's final stage
#
# Runs flow/final.tcl on the crossing swaps' database (flow/revb_xclk.tcl, 6_5_xclk.odb) in place of the
# ECO's. flow/final.tcl names the ECO's database, and it stays as it is, since it is an input of revision
# A's signed-off final stage; this wrapper turns that one read to the crossing stage's database.
rename read_db revb_final_read_db
proc read_db {args} {
    set args [lmap arg $args {regsub {/6_4_eco\.odb$} $arg /6_5_xclk.odb}]
    if {![string match */6_5_xclk.odb [lindex $args end]]} {
        error "revb_final: flow/final.tcl read [lindex $args end], not the ECO's database"
    }
    puts "revb_final: reading [lindex $args end]"
    uplevel 1 [list revb_final_read_db {*}$args]
}
source flow/final.tcl
