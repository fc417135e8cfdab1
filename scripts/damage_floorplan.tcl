# Damaged copies for the self-tests of the layout checks
source flow/common.tcl
source flow/corners.tcl

set damage $::env(DAMAGE)
set copy_dir $::env(SELFTEST)
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
set revision_a_dir [expr {[info exists ::env(REVISION_A_DIR)] ? $::env(REVISION_A_DIR) : $out_dir}]
set synthesized [expr {$revision eq "B" ? "$revision_a_dir/1_synth.v" : "$out_dir/1_synth.v"}]
set source_db [expr {[info exists ::env(SOURCE_DB)] ? $::env(SOURCE_DB) : "$out_dir/4_place.odb"}]
set netlist [expr {[info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : $synthesized}]
puts "damage_floorplan: $damage on a copy of $source_db"

# Timing of the clock tree needs the libraries before the database
if {$damage eq "clock_delay"} {
    read_libraries 0
}
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set netlist_lines [split [read [set channel [open $netlist]]] "\n"]
close $channel

# Pin shape of a port
proc pin_box {name} {
    return [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
}
switch $damage {
    north_pin {
        place_pin -pin_name ntf_valid -layer M5 -location [list 100 [expr {double([$die yMax]) / $dbu}]] \
            -pin_size {0.024 0.240} -force_to_die_boundary
    }
    pin_order {
        set first [expr {double([[pin_box {s_axis_tdata[0]}] xMin] + 12) / $dbu}]
        set second [expr {double([[pin_box {s_axis_tdata[1]}] xMin] + 12) / $dbu}]
        place_pin -pin_name {s_axis_tdata[0]} -layer M5 -location [list $second 0] -pin_size {0.024 0.240} -force_to_die_boundary
        place_pin -pin_name {s_axis_tdata[1]} -layer M5 -location [list $first 0] -pin_size {0.024 0.240} -force_to_die_boundary
    }
    macro_south {
        set macro [lindex $macros 0]
        $macro setPlacementStatus PLACED
        $macro setOrient R180
        $macro setPlacementStatus FIRM
    }
    macro_in_strip {
        set macro [lindex $macros 0]
        $macro setPlacementStatus PLACED
        $macro setLocation [[$macro getBBox] xMin] [expr {[[$macro getBBox] yMin] + round(8.0 * $dbu)}]
        $macro setPlacementStatus FIRM
    }
    aspect {
        $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + round(20.0 * $dbu)}] [$die yMax]]
    }
    utilization {
        set core [$block getCoreArea]
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + [$core dy] * 9 / 10}]]
    }
    plain_flop {
        set index [lsearch -regexp $netlist_lines {^\s+SDFHx1_ASAP7_75t_(R|L|SL) }]
        lset netlist_lines $index [regsub {SDFHx1_(ASAP7_75t_\S+)} [lindex $netlist_lines $index] {DFFHQNx1_\1}]
    }
    supply_pin {
        set bpin [lindex [[$block findBTerm VDD] getBPins] 0]
        set box [lindex [$bpin getBoxes] 0]
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$die yMax]
    }
    routing_layer {
        $block setMaxRoutingLayer 8
    }
    cell_in_halo {
        set macro [lindex $macros 0]
        foreach cell [$block getInsts] {
            if {[[$cell getMaster] getType] eq "CORE"} break
        }
        $cell setLocation [expr {[[$macro getBBox] xMin] + round(4.0 * $dbu)}] [expr {[[$macro getBBox] yMin] - round(1.08 * $dbu)}]
        puts "damage_floorplan: [$cell getName] moved into the halo of [$macro getName]"
    }
    supply_pin_north {
        # Move the highest VDD shape north by a tenth of revision A's height, into its north strip or past revision B's edge
        set strip [expr {[$die dy] / ($revision eq "B" ? 9 : 10)}]
        set bpin ""
        foreach candidate [[$block findBTerm VDD] getBPins] {
            foreach box [$candidate getBoxes] {
                if {$bpin eq "" || [$box yMax] > [$highest yMax]} {
                    set bpin $candidate
                    set highest $box
                }
            }
        }
        odb::dbBox_create $bpin [$highest getTechLayer] [$highest xMin] [expr {[$highest yMin] + $strip}] [$highest xMax] \
            [expr {[$highest yMax] + $strip}]
        odb::dbBox_destroy $highest
    }
    signal_pin {
        # Move one south pin east by one M5 track
        set box [pin_box ntf_valid]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + 0.048}]
        place_pin -pin_name ntf_valid -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
    }
    slvt {
        # Swap cells to their SLVT twin until SLVT is 30% of the cells, two points over the limit
        lassign [instance_areas 1] cell_area macro_area cells slvt
        set needed [expr {int(ceil(0.30 * $cells)) - $slvt}]
        foreach inst [$block getInsts] {
            if {$needed <= 0} break
            set master [[$inst getMaster] getName]
            if {[[$inst getMaster] getType] ne "CORE" || [string match DECAP* $master]} continue
            if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr needed -1
        }
        if {$needed > 0} {
            error "damage_floorplan: $needed cells short of 30% SLVT"
        }
    }
    clock_delay {
        # Output register of dma_wr_data[0], back through buffers, hold buffers and inverters
        set net [[$block findBTerm {dma_wr_data[0]}] getNet]
        while 1 {
            set register ""
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set register [$iterm getInst]
                }
            }
            if {$register eq "" || ![regexp {^(BUF|INV|HB)} [[$register getMaster] getName]]} break
            set net [[$register findITerm A] getNet]
        }
        if {$register eq "" || ![regexp {^(SDFH|DFF)} [[$register getMaster] getName]]} {
            error "damage_floorplan: dma_wr_data\[0\] is not driven by a register through buffers and inverters"
        }

        # Slow corner with the built tree, as the clock check times it
        define_scene func -liberty $liberty_files
        set_routing_rules
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_mode_sdc func
        set clock_pin [get_pins [$register getName]/CLK]
        set before [get_property $clock_pin arrival_max_rise]

        # Buffers ahead of the register's clock pin until its clock comes 100 ps later
        set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
        set added 0
        while {[get_property $clock_pin arrival_max_rise] - $before < 100.0 && $added < 20} {
            set clock_iterm [$register findITerm CLK]
            set clock_net [$clock_iterm getNet]
            set buffer [odb::dbInst_create $block $master "clock_delay_$added"]
            set net [odb::dbNet_create $block "clock_delay_${added}_net"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $clock_net
            $clock_iterm disconnect
            $clock_iterm connect $net
            [$buffer findITerm Y] connect $net
            $buffer setLocation {*}[$register getLocation]
            $buffer setPlacementStatus PLACED
            incr added
            estimate_parasitics -placement
        }
        puts [format "damage_floorplan: %d buffers delay the clock of %s by %.1f ps" $added [get_full_name [$clock_pin instance]] \
            [expr {[get_property $clock_pin arrival_max_rise] - $before}]]
    }
    default {
        error "damage_floorplan: unknown damage $damage"
    }
}

write_db $copy_dir/damaged.odb
set channel [open $copy_dir/damaged.v w]
puts -nonewline $channel [join $netlist_lines "\n"]
close $channel
puts "damage_floorplan: wrote $copy_dir/damaged.odb and $copy_dir/damaged.v"
