# Release 1.1 edit procedures: new cells and nets, placement on free sites, routing of the touched nets

# Net on a pin, which must be connected
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$::stage: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Nets whose pins the edit changes, which are routed again
set touched [dict create]
proc touch {net} {
    global touched
    dict set touched [$net getName] $net
}

# Cells and nets of the edit, under fixed names
proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "$::stage: net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}
proc new_cell {name master} {
    global block db added
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "$::stage: no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "$::stage: cell $name exists already"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    lappend added $inst
    return $inst
}

# Driver of a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [$iterm getInst]
        }
    }
    error "$::stage: [$net getName] has no driver"
}

# Placement: each new cell goes into free sites (fill only) near the cells it connects, where none of its
# M1, V1 and M2 shapes comes within a spacing of a wire of 1.0, and where the fewest M2 wires pass over
# it, so that the router reaches its pins without moving other nets. 1.0's M2 wires run over the fill,
# and the scan flop's M2 shapes would short them.
set spacing_um 0.036
set checked_layers {M1 V1 M2}
proc is_fill {inst} {
    return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}
proc location_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Aim each cell at the middle of the placed cells that it connects; a net of more than eight pins
# counts by its driver alone
proc target_of {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set others [lmap other [$net getITerms] {expr {[$other getInst] eq $inst ? [continue] : $other}}]
        if {[llength $others] > 8} {
            set others [lmap other $others {expr {[$other getIoType] eq "OUTPUT" ? $other : [continue]}}]
        }
        foreach other $others {
            if {[[$other getInst] getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
            lassign [location_of [$other getInst]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        error "$::stage: [$inst getName] connects no placed cell"
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Shapes of a master on the checked layers, relative to its origin, for each row orientation
proc master_shapes {master orient} {
    global checked_layers
    set height [$master getHeight]
    set boxes {}
    set geometry {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            lappend geometry {*}[$mpin getGeometry]
        }
    }
    lappend geometry {*}[$master getObstructions]
    foreach box $geometry {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $checked_layers} continue
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MX"} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list $layer [$box xMin] $y0 [$box xMax] $y1]
    }
    return $boxes
}

# Wire shapes on the checked layers by row, vias on both their layers
proc wire_shapes_by_row {row_y0 row_height} {
    global block checked_layers
    set shapes [dict create]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWirePathItr]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                set y0 [$shape yMin]
                set y1 [$shape yMax]
                foreach layer $layers {
                    if {$layer ni $checked_layers} continue
                    for {set row [expr {($y0 - $row_y0) / $row_height}]} {$row <= ($y1 - $row_y0) / $row_height} {incr row} {
                        dict lappend shapes $row [list $layer [$shape xMin] $y0 [$shape xMax] $y1]
                    }
                }
            }
        }
        rename $iterator ""
    }
    return $shapes
}

# Count the wires that a cell at (x, y) would come too near, and the M2 wires over its outline
proc conflicts {master_boxes x y width height shapes} {
    global spacing
    set shorts 0
    set covered 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 >= $x + $width || $x1 <= $x || $y0 >= $y + $height || $y1 <= $y} continue
        if {$layer eq "M2"} {
            incr covered
        }
        foreach box $master_boxes {
            lassign $box box_layer bx0 by0 bx1 by1
            if {$box_layer ne $layer} continue
            if {$x + $bx0 - $spacing < $x1 && $x + $bx1 + $spacing > $x0 && $y + $by0 - $spacing < $y1 && $y + $by1 + $spacing > $y0} {
                incr shorts
            }
        }
    }
    return [list $shorts $covered]
}

# Place new cells, scan flops first and then the rest in the order given. Cells and wires are kept by
# row; the search widens from 12 um around a cell's target to 48 um where it finds no free place.
proc place_cells {cells} {
    global block dbu stage spacing_um
    set ::spacing [expr {round($spacing_um * $dbu)}]

    # Rows, all of one height
    set rows [dict create]
    set row_y0 1e18
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_height [[$row getSite] getHeight]
        set row_y0 [expr {min($row_y0, [$box yMin])}]
        dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    }

    # Cells by row: fill, and every other placed cell as a blockage
    set cells_by_row [dict create]
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ni {PLACED FIRM LOCKED}} continue
        set box [$other getBBox]
        set fill [is_fill $other]
        for {set row [expr {([$box yMin] - $row_y0) / $row_height}]} {$row * $row_height + $row_y0 < [$box yMax]} {incr row} {
            dict lappend cells_by_row $row [list [$box xMin] [$box xMax] $fill $other]
        }
    }
    set shapes_by_row [wire_shapes_by_row $row_y0 $row_height]
    puts "$stage: cells and wire shapes of [dict size $cells_by_row] rows read"

    set flops [lmap inst $cells {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
    set order [concat $flops [lmap inst $cells {expr {$inst in $flops ? [continue] : $inst}}]]
    foreach inst $order {
        set master [$inst getMaster]
        set width [$master getWidth]
        lassign [target_of $inst] target_x target_y
        set master_boxes [dict create R0 [master_shapes $master R0] MX [master_shapes $master MX]]
        set best ""
        foreach search_um {12.0 24.0 48.0} {
            set search [expr {round($search_um * $dbu)}]
            set x_low [expr {$target_x - $search - round(2.0 * $dbu)}]
            set x_high [expr {$target_x + $search + $width + round(2.0 * $dbu)}]

            # Free sites in the window, nearest first
            set candidates {}
            set first_row [expr {max(0, ($target_y - $search - $row_y0) / $row_height)}]
            set last_row [expr {($target_y + $search - $row_y0) / $row_height}]
            for {set row $first_row} {$row <= $last_row} {incr row} {
                set row_y [expr {$row_y0 + $row * $row_height}]
                if {![dict exists $rows $row_y]} continue
                lassign [dict get $rows $row_y] row_x0 row_x1 orient site_width
                set blockages {}
                if {[dict exists $cells_by_row $row]} {
                    foreach entry [dict get $cells_by_row $row] {
                        if {![lindex $entry 2]} {
                            lappend blockages [lrange $entry 0 1]
                        }
                    }
                }
                set blockages [lsort -integer -index 0 $blockages]
                set x [expr {$row_x0 + max(0, ($target_x - $search - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
                set x_end [expr {min($target_x + $search, $row_x1 - $width)}]
                for {} {$x <= $x_end} {incr x $site_width} {
                    set free 1
                    foreach blockage $blockages {
                        lassign $blockage bx0 bx1
                        if {$bx0 >= $x + $width} break
                        if {$bx1 > $x} {
                            set free 0
                            set x [expr {$row_x0 + (($bx1 - $row_x0 + $site_width - 1) / $site_width - 1) * $site_width}]
                            break
                        }
                    }
                    if {$free} {
                        lappend candidates [list [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $row_height / 2 - $target_y)}] $x $row $orient]
                    }
                }
            }

            # The nearest site with no short and no M2 wire over it, or else the one with the fewest such wires
            set row_shapes [dict create]
            foreach candidate [lsort -integer -index 0 $candidates] {
                lassign $candidate distance x row orient
                if {![dict exists $row_shapes $row]} {
                    set shapes {}
                    foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
                        if {![dict exists $shapes_by_row $near]} continue
                        foreach shape [dict get $shapes_by_row $near] {
                            if {[lindex $shape 3] >= $x_low && [lindex $shape 1] <= $x_high} {
                                lappend shapes $shape
                            }
                        }
                    }
                    dict set row_shapes $row $shapes
                }
                set row_y [expr {$row_y0 + $row * $row_height}]
                lassign [conflicts [dict get $master_boxes $orient] $x $row_y $width $row_height [dict get $row_shapes $row]] shorts covered
                if {$shorts > 0} continue
                if {$best eq "" || $covered < [lindex $best 0]} {
                    set best [list $covered $distance $x $row $orient]
                }
                if {$covered == 0} break
            }
            if {$best ne ""} break
        }
        if {$best eq ""} {
            error "$stage: no free place for [$inst getName] within 48 um of its target"
        }
        lassign $best covered distance x row orient
        set y [expr {$row_y0 + $row * $row_height}]

        # Take out the fill under it, then place it and let it block the sites it takes
        set removed 0
        set kept {}
        foreach entry [dict get $cells_by_row $row] {
            lassign $entry x0 x1 fill other
            if {$fill && $x0 < $x + $width && $x1 > $x} {
                odb::dbInst_destroy $other
                incr removed
            } else {
                lappend kept $entry
            }
        }
        dict set cells_by_row $row [linsert $kept end [list $x [expr {$x + $width}] 0 $inst]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts [format "%s: %s (%s) at (%.3f, %.3f) %s, %.1f um from its target, %d M2 wires over it, %d fill cells taken out" \
            $stage [$inst getName] [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient \
            [expr {$distance / double($dbu)}] $covered $removed]
    }
}

# Route the touched nets again from the global router's incremental start: their old wires go, the
# global router routes them, and the detailed router routes what has no wire. The stage fails on any
# violation the router leaves.
proc route_touched {} {
    global touched out_dir stage
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "$stage: [dict size $touched] nets to route"
    global_route -end_incremental -congestion_report_file $out_dir/${stage}_congestion.rpt
    write_guides $out_dir/$stage.guide
    file delete $out_dir/${stage}_drc.rpt
    detailed_route -output_drc $out_dir/${stage}_drc.rpt -drc_report_iter_step 10 -verbose 1
    set markers 0
    if {[file exists $out_dir/${stage}_drc.rpt]} {
        set markers [regexp -all -line {^\s*violation type:} [exec cat $out_dir/${stage}_drc.rpt]]
    }
    check_antennas -report_file $out_dir/${stage}_antennas.txt
    set report [open $out_dir/${stage}_report.txt a]
    puts $report "$stage: [dict size $touched] nets routed again, $markers router violations"
    close $report
    if {$markers > 0} {
        error "$stage: $markers router violations"
    }
}
