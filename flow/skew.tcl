# Useful skew for the registers at the end of the longest paths
source flow/common.tcl
source flow/corners.tcl

read_libraries 0
read_fast_liberty
read_db $out_dir/5_2_cts.odb
set ::clock_tree_built 1
read_mode_corners func
set_dont_use_cells
free_hold_buffers
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_mode_sdc func
file delete $out_dir/5_2_cts_skew_before_report.txt
report_corners 5_2_cts_skew_before func

set block [ord::get_db_block]

# A buffer on the clock leaf of a register delays its capture, and hold repair then buffers the inputs
# it pushes under the margin. Port registers are left alone, since the port budgets count from the
# clock's mean.
#
# Revision B: the packer's plan registers capture the longest paths, from the context allocation queue
# through the plan logic, 26 cells nearly all SLVT, launched from the other half of the tree. On the
# global routes of run 33 their launch clock arrived 70.5 ps after their capture clock (34.0 ps of it
# credited back as common path), 96 of 138 failing endpoints were plan registers, and repair stopped at
# -29.5 ps on them; their outputs had 173 ps to spare and their inputs 25.7 ps of hold.
#
# Revision A: after the tree's repair of run 52, 88 endpoints still failed, nearly all the descriptor
# cache's queue tails behind the packer's descriptor pops, and the worst the coalescer's line-builder job
# behind the DMA completion compare (-47.1 ps). Their outputs had 210 ps or more to spare. Delayed, they
# left the ingress's pending-beat clock gate last (-21.5 ps at its enable). The tree clocks that gate's
# registers about 60 ps before the ungated ones, so the gate is delayed too.
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
if {$revision eq "B"} {
    set skew_patterns {u_packer.next_plan*}
} else {
    set skew_patterns {u_coalesce.build_base* u_coalesce.build_entry* u_desc_cache.queue_tail* u_packer.next_plan*
        u_ingress.u_pending_gate.u_cell}
}
set skew_buffer BUFx2_ASAP7_75t_L

# Port registers: reached from an input or driving an output through logic alone
set port_instances [dict create]
foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled] \
        [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]] {
    set instance [$pin instance]
    if {$instance ne "NULL"} {
        dict set port_instances [get_full_name $instance] 1
    }
}

# Registers of the patterns, port registers left out
set registers {}
set port_registers 0
foreach pattern $skew_patterns {
    foreach cell [get_cells $pattern] {
        set name [get_full_name $cell]
        if {[dict exists $port_instances $name]} {
            incr port_registers
        } else {
            lappend registers $name
        }
    }
}
if {![llength $registers]} {
    error "skew: no register matches $skew_patterns"
}

# Setup slack at the registers' data inputs (a clock gate's enable), worst and mean, and their mean late
# clock arrival, in ps
proc input_slack {registers} {
    set worst 1e9
    set sum 0.0
    set arrival 0.0
    foreach name $registers {
        set data [get_pins -quiet $name/D]
        if {$data eq ""} {
            set data [get_pins $name/ENA]
        }
        set slack [get_property $data slack_max]
        set worst [expr {min($worst, $slack)}]
        set sum [expr {$sum + $slack}]
        set arrival [expr {$arrival + [get_property [get_pins $name/CLK] arrival_max_rise]}]
    }
    return [list $worst [expr {$sum / [llength $registers]}] [expr {$arrival / [llength $registers]}]]
}
lassign [input_slack $registers] worst_before mean_before arrival_before

# Group the registers by clock leaf net
set groups [dict create]
foreach name $registers {
    set iterm [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    dict lappend groups [[$iterm getNet] getName] $iterm
}

# One buffer per leaf, at the centre of its registers, driving their clock pins
set master [[ord::get_db] findMaster $skew_buffer]
set index 0
dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    set name "clock_skew_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set skew_net [odb::dbNet_create $block "${name}_net"]
    $skew_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $skew_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $skew_net
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    incr index
}
detailed_placement
estimate_parasitics -placement
read_mode_sdc func
lassign [input_slack $registers] worst_after mean_after arrival_after
puts [format "skew: %d registers on %d clock leaves behind %s (%d port registers left alone): mean clock\
    arrival %.1f -> %.1f ps, setup slack worst %.1f -> %.1f ps, mean %.1f -> %.1f ps" [llength $registers] $index \
    $skew_buffer $port_registers $arrival_before $arrival_after $worst_before $worst_after $mean_before $mean_after]

# Repair setup, then hold with a margin, as after the tree
if {$setup_repair_tns > 0} {
    repair_timing -setup -setup_margin $setup_margin -repair_tns $setup_repair_tns -max_passes $setup_repair_passes \
        -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
global_connect
check_supply_pins 5_2_cts_skew
estimate_parasitics -placement

read_mode_sdc func
file delete $out_dir/5_2_cts_report.txt
report_corners 5_2_cts func
write_db $out_dir/5_2_cts.odb
write_verilog $out_dir/5_2_cts.v
