# SLVT share of the standard cells
source flow/common.tcl

set database [expr {[info exists ::env(DB)] ? $::env(DB) : ""}]
set limit 28.0

proc fail {reason} {
    puts "check_vt: FAIL ($reason)"
    exit 1
}
if {$database eq "" || ![file exists $database]} {
    fail "no database '$database', set DB"
}
puts "check_vt: $database, SLVT at most $limit% of the standard cells"
read_db $database

# Cells and SLVT cells, fill, taps and decaps left out
lassign [instance_areas 1] cell_area macro_area cells slvt
if {!$cells} {
    fail "no standard cells in $database"
}

# Each flavour by the suffix of its master, with the same cells left out
set flavours {R 0 L 0 SL 0}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr unknown [$master getName]
    }
}
foreach {flavour name} {R RVT L LVT SL SLVT} {
    set count [dict get $flavours $flavour]
    puts [format "check_vt: %-4s %7d cells, %5.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}
if {[dict size $unknown]} {
    fail "cells of no known flavour: [lrange $unknown 0 9]"
}

set share [expr {100.0 * $slvt / $cells}]
puts [format "check_vt: SLVT %.1f%% of %d cells, limit %.0f%%" $share $cells $limit]
if {$share > $limit} {
    fail [format "SLVT %.1f%% of the cells, over %.0f%%" $share $limit]
}
puts "check_vt: PASS"
