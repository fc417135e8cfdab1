# Clock tree
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_fast_liberty
read_db $out_dir/5_1_scan.odb
read_mode_corners func
set_dont_use_cells
free_hold_buffers
file delete $out_dir/5_2_cts_tree_report.txt $out_dir/5_2_cts_report.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, whose resistance is well under the platform's clock figure
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock nets, or the tree builder gives them a macro tree of their own
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "5_2_cts: [$inst getName] has no clock"
    }
    lappend macro_clocks [list $inst [$net getName]]
    $iterm disconnect
}
puts "5_2_cts: [llength $macro_clocks] SRAM clock pins taken off the tree"

# One tree per clock from its port. The root nets get no non-default rule, since repair after the
# tree can stop on one (ODB-0445).
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
    -apply_ndr none

# Register leaves of a clock: nets that drive flops, reached from the root through buffers
proc leaf_nets {root_net} {
    set leaves {}
    set pending [list $root_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set has_register 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [[$inst findITerm A] getNet] eq $net} {
                # Dummy loads that balance the tree drive nothing
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
                set has_register 1
            }
        }
        if {$has_register} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Hang each SRAM on the register tree near its clock pin
set sram_leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
foreach entry $macro_clocks {
    lassign $entry inst root_name
    set root [$block findNet $root_name]
    set pin [[$inst findITerm clk] getBBox]
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        set parent ""
        foreach iterm [[[$driver findITerm A] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set parent [$iterm getInst]
            }
        }
        if {$parent eq ""} continue
        lassign [$parent getLocation] x y
        set distance [expr {abs($x - [$pin xMin]) + abs($y - [$pin yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_parent $parent
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "5_2_cts: no leaf of $root_name for [$inst getName]"
    }

    # Give the SRAM a leaf buffer of its own beside the branch buffer nearest its clock pin, so that it
    # is clocked at the registers' level of the tree and the strong leaf drives the long wire. Hung on
    # a register leaf net, or with its own leaf beside the macro, it was clocked 280 to 330 ps late.
    set name "sram_clk_leaf_[$inst getId]"
    set buffer [odb::dbInst_create $block $sram_leaf_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    $buffer setLocation {*}[$best_parent getLocation]
    $buffer setPlacementStatus PLACED
}

# Buffer the long wires to the SRAMs at the far ends of the row
estimate_parasitics -placement
repair_clock_nets
detailed_placement
puts "5_2_cts: SRAM clock pins hung on the register tree"

# Time the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_mode_sdc func

# Balance cfg_clk to core_clk at the slow corner: buffers after the cfg_clk port until the mean arrival at
# its registers comes within a lead of that of core_clk. The two clocks share edges, so the crossings see
# only the difference. The lead favours the paths from the configuration registers into core_clk logic:
# balanced to the mean, the BUFFER_WAIT and BUFFER_LIMIT registers were clocked about 50 ps after the
# core_clk registers they feed, and their paths were 964 of the 1,466 failing endpoints after the tree's
# repair (run 50), while the worst path from core_clk into cfg_clk had 59 ps to spare.
set cfg_lead 45.0
set balance_buffer BUFx4_ASAP7_75t_L
set core_arrival [mean_clock_arrival core_clk func]
set cfg_arrival [mean_clock_arrival cfg_clk func]
puts [format "5_2_cts: mean arrival core_clk %.1f ps, cfg_clk %.1f ps" $core_arrival $cfg_arrival]
set port_net [[$block findBTerm cfg_clk] getNet]
set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set master [[ord::get_db] findMaster $balance_buffer]
set added 0
while {$core_arrival - $cfg_arrival > $cfg_lead + 8.0 && $added < 60} {
    set name "cfg_clk_balance_$added"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[$port_box xMax] + 2 * $dbu}] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    incr added
    estimate_parasitics -placement
    set cfg_arrival [mean_clock_arrival cfg_clk func]
}
puts [format "5_2_cts: %d buffers ahead of the cfg_clk tree, mean arrival core_clk %.1f ps, cfg_clk %.1f ps" \
    $added $core_arrival $cfg_arrival]
if {$added} {
    detailed_placement
    estimate_parasitics -placement
    read_mode_sdc func
}

# Give registers whose clock slew is over 60 ps at the slow corner a leaf buffer of their own beside
# them. The tree builder hangs up to 15 registers on the end of an H-tree branch; on the clock gates'
# subtrees those branches were long, and 62 register clock pins read 104 ps at the typical corner
# against 60 ps (run 28).
set leaf_slew_limit 60.0
set slow_nets [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_name [[$pin instance] cell]] in $macro_masters} continue
    if {[get_property $pin slew_max] > $leaf_slew_limit} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set slow_nets [$net getName] $net
    }
}
set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
set leaf_index 0
dict for {net_name net} $slow_nets {
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match SDFH* $master] || [string match DFF* $master]} {
            lappend registers $iterm
        }
    }

    # Groups of up to eight registers by x, each with its buffer at their centre
    set located [lsort -integer -index 1 [lmap iterm $registers {list $iterm {*}[[$iterm getInst] getLocation]}]]
    for {set first 0} {$first < [llength $located]} {incr first 8} {
        set group [lrange $located $first [expr {$first + 7}]]
        set x 0
        set y 0
        foreach entry $group {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set name "clock_leaf_slew_$leaf_index"
        set buffer [odb::dbInst_create $block $leaf_master $name]
        set leaf_net [odb::dbNet_create $block "${name}_net"]
        $leaf_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf_net
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr leaf_index
    }
}
puts "5_2_cts: $leaf_index leaf buffers for registers with clock slew over $leaf_slew_limit ps"
if {$leaf_index} {
    detailed_placement
    estimate_parasitics -placement
    read_mode_sdc func
}
report_clock_skew
report_corners 5_2_cts_tree func

# Repair setup, then hold with a margin, at both corners
if {$setup_repair_tns > 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
        -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supply_pins 5_2_cts
estimate_parasitics -placement

read_mode_sdc func
report_clock_skew
report_corners 5_2_cts func
write_db $out_dir/5_2_cts.odb
write_verilog $out_dir/5_2_cts.v
