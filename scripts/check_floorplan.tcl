# Floorplan targets on the placed design
source flow/common.tcl

# Revision B starts from revision A's synthesized netlist in a die 0.9 of revision A's height
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
set revision_a_dir [expr {[info exists ::env(REVISION_A_DIR)] ? $::env(REVISION_A_DIR) : $out_dir}]
set synthesized [expr {$revision eq "B" ? "$revision_a_dir/1_synth.v" : "$out_dir/1_synth.v"}]
set placed [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$out_dir/4_place.odb"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : $synthesized}]
set pin_file [expr {[info exists ::env(PIN_ORDER)] ? $::env(PIN_ORDER) : "constraints/pin_order.txt"}]
set target_utilization [expr {[info exists ::env(TARGET_UTILIZATION)] ? $::env(TARGET_UTILIZATION) : ($revision eq "B" ? 55.6 : 50.0)}]
set target_aspect [expr {[info exists ::env(TARGET_ASPECT)] ? $::env(TARGET_ASPECT) : ($revision eq "B" ? 20.0 / 9.0 : 2.0)}]
set revision_a_db [expr {[info exists ::env(REVISION_A_DB)] ? $::env(REVISION_A_DB) : "$revision_a_dir/6_final.odb"}]

proc fail {reason} {
    puts "check_floorplan: FAIL ($reason)"
    exit 1
}
if {$revision ni {A B}} {
    fail "unknown revision '$revision'"
}
set inputs [list $placed $netlist $pin_file]
if {$revision eq "B"} {
    lappend inputs $revision_a_db
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "no $file"
    }
}
puts "check_floorplan: revision $revision, $placed against $pin_file, utilization $target_utilization% and aspect $target_aspect"
read_db $placed

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set failed {}

proc verdict {name passed detail} {
    if {$passed} {
        puts "check_floorplan: pass $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        lappend ::failed $name
    }
}

# Starting utilization: the synthesized netlist (scan flops included) and the macros over the core
set instances {}
set channel [open $netlist]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s+\($} $line -> master name]} {
        dict incr instances $master
    }
}
close $channel
set netlist_area 0.0
set unknown {}
dict for {master count} $instances {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        lappend unknown $master
        continue
    }
    set netlist_area [expr {$netlist_area + $count * double([$found getWidth]) * [$found getHeight] / $dbu / $dbu}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $netlist_area / $core_area}]
verdict utilization [expr {![llength $unknown] && abs($utilization - $target_utilization) <= 1.0}] \
    [format "%.2f%% of a %.0f um2 core from %s, target %.1f%% within one point%s" $utilization $core_area \
        [file tail $netlist] $target_utilization [expr {[llength $unknown] ? ", unknown cells $unknown" : ""}]]

# Scan flops: every flop but the reset synchronizers' asynchronous ones has a scan input
set plain {}
set scan 0
dict for {master count} $instances {
    if {[string match SDFH* $master]} {
        incr scan $count
    } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match DFFASRHQN* $master]} {
        lappend plain "$master x$count"
    }
}
verdict scan_flops [expr {$scan > 0 && ![llength $plain]}] "$scan scan flops, plain flops: [expr {[llength $plain] ? $plain : "none"}]"

# Aspect: width to height of the die
set aspect [expr {$die_width / $die_height}]
verdict aspect [expr {abs($aspect - $target_aspect) <= 0.005 * $target_aspect}] \
    [format "die %.2f x %.2f um, %.4f, target %.4f" $die_width $die_height $aspect $target_aspect]

# Revision B's outline: revision A's width and south-west origin, 0.9 of its height
if {$revision eq "B"} {
    set database_a [odb::dbDatabase_create]
    odb::read_db $database_a $revision_a_db
    set die_a [[[$database_a getChip] getBlock] getDieArea]
    set height_b [expr {round(0.9 * [$die_a dy])}]
    verdict outline [expr {[$die xMin] == [$die_a xMin] && [$die yMin] == [$die_a yMin] && [$die dx] == [$die_a dx] \
        && abs([$die dy] - $height_b) <= 1}] \
        [format "die from (%.3f, %.3f) %.3f x %.3f um, revision A's from (%.3f, %.3f) %.3f x %.3f um, wanted height %.3f um" \
            [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] $die_width $die_height \
            [expr {double([$die_a xMin]) / $dbu}] [expr {double([$die_a yMin]) / $dbu}] [expr {double([$die_a dx]) / $dbu}] \
            [expr {double([$die_a dy]) / $dbu}] [expr {double($height_b) / $dbu}]]
    odb::dbDatabase_destroy $database_a
}

# Macros: N or FN, and in revision A neither they nor their halos in the north strip, a tenth of the die height
set strip_bottom [expr {[$die yMin] + round(0.9 * [$die dy])}]
set halo [expr {round($macro_halo * $dbu)}]
set wrong_orientation {}
set in_strip {}
set halo_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend halo_boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[$inst getOrient] ni {R0 MY}} {
        lappend wrong_orientation "[$inst getName] [$inst getOrient]"
    }
    if {[$box yMax] + $halo > $strip_bottom} {
        lappend in_strip [$inst getName]
    }
}
set macros [llength $halo_boxes]
verdict macro_orientation [expr {$macros == 17 && ![llength $wrong_orientation]}] \
    "$macros macros, not N or FN: [expr {[llength $wrong_orientation] ? $wrong_orientation : "none"}]"
if {$revision eq "A"} {
    verdict north_strip [expr {![llength $in_strip]}] \
        [format "strip above %.2f um, macros or halos in it: %s" [expr {double($strip_bottom) / $dbu}] \
            [expr {[llength $in_strip] ? $in_strip : "none"}]]
}

# Halos: no standard cell inside the keep-out around a macro
set in_halo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    foreach halo_box $halo_boxes {
        lassign $halo_box macro x1 y1 x2 y2
        if {$left < $x2 && $right > $x1 && $bottom < $y2 && $top > $y1} {
            lappend in_halo "[$inst getName] by $macro"
        }
    }
}
verdict halos [expr {$macros > 0 && ![llength $in_halo]}] \
    [format "%.1f um around %d macros, standard cells inside: %s" $macro_halo $macros \
        [expr {[llength $in_halo] ? "[llength $in_halo], [join [lrange $in_halo 0 4] {; }]" : "none"}]]

# Pins: sides, layers and order from the pin order file; none north or east; west pins in the southern 85%
set expected {}
set channel [open $pin_file]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lappend expected $line
}
close $channel
set pin_faults {}
set previous(south) -1
set previous(west) -1
set listed {}
foreach entry $expected {
    lassign $entry edge layer name
    dict set listed $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        lappend pin_faults "$name is not a port"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend pin_faults "$name has [llength $pins] pin shapes"
        continue
    }
    set boxes [[lindex $pins 0] getBoxes]
    set box [lindex $boxes 0]
    set box_layer [[$box getTechLayer] getName]
    if {$box_layer ne $layer} {
        lappend pin_faults "$name on $box_layer, not $layer"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    switch $edge {
        south {
            if {[$box yMin] != [$die yMin]} {
                lappend pin_faults "$name is not on the south edge"
            }
            set position $x
        }
        west {
            if {[$box xMin] != [$die xMin]} {
                lappend pin_faults "$name is not on the west edge"
            }
            if {[$box yMax] > [$die yMin] + 0.85 * [$die dy]} {
                lappend pin_faults "$name lies above 85% of the west edge"
            }
            set position $y
        }
        default {
            lappend pin_faults "$name is listed on edge $edge"
            continue
        }
    }
    if {$position <= $previous($edge)} {
        lappend pin_faults "$name is out of order on the $edge edge"
    }
    set previous($edge) $position
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} {
        lappend pin_faults "[$bterm getName] is not in the pin order file"
    }
}
verdict pins [expr {![llength $pin_faults]}] \
    "[llength $expected] pins checked, faults: [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 9] {; }] : "none"}]"

# Supply pins on M8 and M9 only, inside revision B's outline: the southern 90% of revision A's die, all of revision B's
set outline_top [expr {$revision eq "B" ? [$die yMax] : $strip_bottom}]
set supply_shapes {}
set supply_faults {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            dict incr supply_shapes $layer
            if {$layer ni {M8 M9}} {
                lappend supply_faults "[$bterm getName] on $layer"
            }
            if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > $outline_top} {
                lappend supply_faults "[$bterm getName] on $layer outside the outline"
            }
        }
    }
}
verdict supply_pins [expr {[dict size $supply_shapes] && ![llength $supply_faults]}] \
    [format "shapes %s, outline up to %.2f um, faults: %s" [join [lmap {layer count} [lsort -stride 2 $supply_shapes] {list $count on $layer}] ", "] \
        [expr {double($outline_top) / $dbu}] [expr {[llength $supply_faults] ? [lsort -unique $supply_faults] : "none"}]]

# Signals route on M1 to M7 only
set tech [ord::get_db_tech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set bottom_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
verdict routing_layers [expr {[$block getMaxRoutingLayer] <= 7 && [$block getMinRoutingLayer] >= 1}] \
    "signals on $bottom_layer to $top_layer, allowed M1 to M7"

if {[llength $failed]} {
    fail [join $failed ", "]
}
puts "check_floorplan: PASS"
