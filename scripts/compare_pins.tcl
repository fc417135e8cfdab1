# Pin comparison of revisions A and B

set revision_a_db [expr {[info exists ::env(REVISION_A_DB)] ? $::env(REVISION_A_DB) : "build/senlis_rxp/6_final.odb"}]
set revision_b_db [expr {[info exists ::env(REVISION_B_DB)] ? $::env(REVISION_B_DB) : "build/senlis_rxp_revb/6_final.odb"}]
set listed 20

proc fail {reason} {
    puts "compare_pins: FAIL ($reason)"
    exit 1
}
foreach file [list $revision_a_db $revision_b_db] {
    if {![file exists $file]} {
        fail "no $file"
    }
}
puts "compare_pins: revision A $revision_a_db, revision B $revision_b_db"

# Pins of one database: units, die, each signal pin's direction and shapes, and every supply pin shape
proc read_pins {file} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set chip [$database getChip]
    if {$chip eq "NULL"} {
        fail "$file holds no design"
    }
    set block [$chip getBlock]
    set die [$block getDieArea]
    set signals {}
    set supplies {}
    foreach bterm [$block getBTerms] {
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach shape $shapes {
                lappend supplies [list [$bterm getName] {*}$shape]
            }
        } else {
            dict set signals [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
        }
    }
    set pins [dict create units [$block getDbUnitsPerMicron] \
        die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] signals $signals supplies $supplies]
    odb::dbDatabase_destroy $database
    return $pins
}
set pins_a [read_pins $revision_a_db]
set pins_b [read_pins $revision_b_db]
if {[dict get $pins_a units] != [dict get $pins_b units]} {
    fail "database units differ: [dict get $pins_a units] and [dict get $pins_b units] per um"
}
set signals_a [dict get $pins_a signals]
set signals_b [dict get $pins_b signals]
puts "compare_pins: [dict size $signals_a] signal pins in revision A, [dict size $signals_b] in revision B"

# Signal pins: name, direction, layer and every shape, in database units
set faults {}
dict for {name pin} $signals_a {
    lassign $pin direction shapes
    if {![dict exists $signals_b $name]} {
        lappend faults "$name missing from revision B"
        continue
    }
    lassign [dict get $signals_b $name] direction_b shapes_b
    if {![llength $shapes]} {
        lappend faults "$name has no shape in revision A"
    } elseif {$direction ne $direction_b} {
        lappend faults "$name is $direction in revision A, $direction_b in revision B"
    } elseif {$shapes ne $shapes_b} {
        lappend faults "$name moved from {[join $shapes {, }]} to {[join $shapes_b {, }]}"
    }
}
dict for {name pin} $signals_b {
    if {![dict exists $signals_a $name]} {
        lappend faults "$name is extra in revision B"
    }
}
foreach fault [lrange $faults 0 [expr {$listed - 1}]] {
    puts "compare_pins:   $fault"
}
if {[llength $faults] > $listed} {
    puts "compare_pins:   and [expr {[llength $faults] - $listed}] more"
}
puts "compare_pins: missing, extra or moved signal pins: [llength $faults]"

# Supply pins of both revisions inside revision B's die
lassign [dict get $pins_b die] x1 y1 x2 y2
set outside {}
foreach revision {A B} pins [list $pins_a $pins_b] {
    set layers {}
    foreach shape [dict get $pins supplies] {
        lassign $shape net layer left bottom right top
        dict incr layers "$net $layer"
        if {$left < $x1 || $bottom < $y1 || $right > $x2 || $top > $y2} {
            lappend outside "revision $revision $net on $layer at ($left $bottom) ($right $top)"
        }
    }
    if {![dict size $layers]} {
        fail "revision $revision has no supply pin shapes"
    }
    set counts [lmap {key count} [lsort -stride 2 $layers] {string cat $key " " $count}]
    puts "compare_pins: revision $revision supply pin shapes: [join $counts {, }]"
}
foreach shape [lrange $outside 0 [expr {$listed - 1}]] {
    puts "compare_pins:   $shape"
}
if {[llength $outside] > $listed} {
    puts "compare_pins:   and [expr {[llength $outside] - $listed}] more"
}
puts "compare_pins: supply pin shapes outside revision B's die ($x1 $y1) ($x2 $y2): [llength $outside]"

set reasons {}
if {[llength $faults]} {
    lappend reasons "missing, extra or moved signal pins: [llength $faults]"
}
if {[llength $outside]} {
    lappend reasons "supply pin shapes outside revision B's die: [llength $outside]"
}
if {[llength $reasons]} {
    fail [join $reasons "; "]
}
puts "compare_pins: PASS"
