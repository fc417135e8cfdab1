# Release 1.1 edit: the frame-drop status bit
#
# One edit list for both revisions. Every object is found by a register's name or by a pin of such a
# register, so the same list serves revision A's and revision B's 1.0 databases, and only the places of
# the new cells differ. The new gates read register outputs (QN, the inverse of the stored bit), buffered
# copies of the two reset registers and the next-state net of the packer's write_pending register, never
# a gate that synthesis happened to make.
source flow/common.tcl
source flow/corners.tcl
source eco/frame_drop_common.tcl

set stage 7_1_edit
read_libraries 0
read_db $::env(START_DB)
set block [ord::get_db_block]

# Start the global router from 1.0's guides, so that it routes only what the edit changes
set_routing_rules
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
read_guides $::env(START_GUIDES)
global_route -start_incremental
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file delete $out_dir/${stage}_report.txt

# Registers by their RTL name, without the cell suffix and the escapes that synthesis adds
set registers [dict create]
set plain_names [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> base]} {
        dict set registers $base $inst
        dict set plain_names $name $inst
    }
}
proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "7_1_edit: no register $name"
    }
    return [dict get $registers $name]
}
proc inverse {name} {
    return [pin_net [register $name] QN]
}

# Make the cells and nets of the edit, under fixed names
set added {}
proc gate {name master inputs} {
    set inst [new_cell eco_fd_$name ${master}_ASAP7_75t_L]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
        touch $net
    }
    set output [new_net eco_fd_${name}_out]
    [$inst findITerm Y] connect $output
    touch $output
    return $output
}

# Put a new gate in front of a register's D pin, which it takes over from the old net
proc take_d {inst net} {
    set d [$inst findITerm D]
    if {[$d getNet] ne "NULL"} {
        touch [$d getNet]
    }
    $d disconnect
    $d connect $net
    touch $net
}

# A new scan flop beside a sibling of the same clock: clock and scan enable from the sibling's nets, and
# the name that synthesis of the patched RTL gives the register
proc new_flop {sibling name output} {
    set inst [new_cell $name SDFHx1_ASAP7_75t_L]
    foreach pin {CLK SE} {
        [$inst findITerm $pin] connect [pin_net $sibling $pin]
        touch [pin_net $sibling $pin]
    }
    [$inst findITerm QN] connect [new_net eco_fd_$output]
    touch [pin_net $inst QN]
    return $inst
}

# The copy of a reset register's inverse (its QN, or a buffer below it) whose driver is nearest a point
proc reset_copy {name x y} {
    set best ""
    set best_distance 1e18
    set nets [list [inverse $name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lassign [[driver_of $net] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [pin_net [$iterm getInst] Y]
            }
        }
    }
    return $best
}

# Register names of the patched RTL's synthesis, from the siblings that 1.0 already has
set overflow_first [register u_regs.overflow_stretch\[0\]]
set overflow_second [register u_regs.overflow_stretch\[1\]]
set overflow_sticky [register u_regs.desc_overflow]
set write_pending [register frame_write_valid]
proc renamed {inst from to} {
    set name [$inst getName]
    if {[string first $from $name] < 0} {
        error "7_1_edit: [$inst getName] does not hold $from"
    }
    return [string map [list $from $to] $name]
}

# Drop pulse: write_pending's next state while it is low is the packer's commit, and a commit of a frame
# that is not delivered whole (a drop, a lost frame or a cut) adds one to the drop counter
set drop_first [new_flop $write_pending [renamed $overflow_first overflow_stretch drop_stretch] drop_first_qn]
set not_delivered [gate not_delivered NAND3xp33 [list A [inverse u_packer.cur_kind\[0\]] B [inverse u_packer.cur_kind\[1\]] \
    C [inverse u_packer.cur_cut]]]
set drop_event [gate drop_event AND3x1 [list A [pin_net $write_pending D] B [pin_net $write_pending QN] C $not_delivered]]
take_d $drop_first $drop_event

# Second stretch stage, cleared by the core reset
set drop_second [new_flop $overflow_second [renamed $overflow_second overflow_stretch drop_stretch] drop_second_qn]
set drop_first_value [gate drop_first INVx1 [list A [pin_net $drop_first QN]]]
lassign [$overflow_second getLocation] x y
set drop_second_next [gate drop_second_next AND2x2 [list A [reset_copy core_rst $x $y] B $drop_first_value]]
take_d $drop_second $drop_second_next

# Sticky bit: cleared by cfg_rst, set by either stretch stage, else cleared by a register write to
# STATUS with data bit 2. The write is the engine's store of a register: engine idle, both write halves
# held, no write response pending, a strobe, and a decode that is mapped, a register, and not a table
# access while the core is not ready. The decode bits are separate registers, so every term of the RTL's
# decision is kept, even where the decode makes it redundant.
set sticky [new_flop $overflow_sticky [renamed $overflow_sticky desc_overflow frame_drop] sticky_qn]
set clear_state [gate clear_state AND5x1 [list A [inverse u_regs.engine_state\[0\]] B [inverse u_regs.engine_state\[1\]] \
    C [inverse regs_bvalid] D [inverse u_regs.write_addr\[3\]] E [inverse u_regs.write_addr\[4\]]]]
set clear_write [gate clear_write NOR3xp33 [list A [inverse u_regs.write_addr_held] B [inverse u_regs.write_data_held] \
    C [inverse u_regs.write_strb_any]]]
set clear_bit [gate clear_bit NOR2xp33 [list A [inverse u_regs.write_addr\[2\]] B [inverse u_regs.write_data\[2\]]]]
set write_table [gate write_table INVx1 [list A [inverse u_regs.write_decode\[13\]]]]
set write_blocked [gate write_blocked AND2x2 [list A $write_table B [inverse core_ready]]]
set write_register [gate write_register NOR3xp33 [list A [inverse u_regs.write_decode\[16\]] B [inverse u_regs.write_decode\[12\]] \
    C $write_blocked]]
set clear [gate clear AND4x1 [list A $clear_state B $clear_write C $clear_bit D $write_register]]
set not_kept [gate not_kept OR2x2 [list A [pin_net $sticky QN] B $clear]]
set sticky_value [gate sticky_value NAND3xp33 [list A [pin_net $drop_first QN] B [pin_net $drop_second QN] C $not_kept]]
lassign [$overflow_sticky getLocation] x y
set sticky_next [gate sticky_next AND2x2 [list A [reset_copy cfg_rst $x $y] B $sticky_value]]
take_d $sticky $sticky_next

# Read data: with no response held and the engine idle, a read of a register word (mapped, a register,
# and not a table access while the core is not ready) of word 0 (ID) now returns bit 0 low and bit 1
# high, and of word 1 (STATUS) returns the sticky bit as bit 2
set read_words [gate read_words AND5x1 [list A [inverse regs_rvalid] B [inverse u_regs.engine_state\[0\]] \
    C [inverse u_regs.engine_state\[1\]] D [inverse u_regs.read_addr\[3\]] E [inverse u_regs.read_addr\[4\]]]]
set read_table [gate read_table INVx1 [list A [inverse u_regs.read_decode\[13\]]]]
set read_blocked [gate read_blocked AND2x2 [list A $read_table B [inverse core_ready]]]
set read_register [gate read_register NOR3xp33 [list A [inverse u_regs.read_decode\[16\]] B [inverse u_regs.read_decode\[12\]] \
    C $read_blocked]]
set read_id [gate read_id AND3x1 [list A $read_words B [inverse u_regs.read_addr\[2\]] C $read_register]]
set read_id_low [gate read_id_low INVx1 [list A $read_id]]
set read_drop_bit [gate read_drop_bit NOR2xp33 [list A [inverse u_regs.read_addr\[2\]] B [pin_net $sticky QN]]]
set read_status_drop [gate read_status_drop AND2x2 [list A $read_register B $read_drop_bit]]
set rdata0 [register s_axil_rdata\[0\]]
set rdata1 [register s_axil_rdata\[1\]]
set rdata2 [register s_axil_rdata\[2\]]
set id_bit0 [gate id_bit0 AND2x2 [list A [pin_net $rdata0 D] B $read_id_low]]
set id_bit1 [gate id_bit1 OR2x2 [list A [pin_net $rdata1 D] B $read_id]]
set status_bit2 [gate status_bit2 AO21x1 [list A1 $read_words A2 $read_status_drop B [pin_net $rdata2 D]]]
take_d $rdata0 $id_bit0
take_d $rdata1 $id_bit1
take_d $rdata2 $status_bit2
puts "$stage: [llength $added] cells added"

place_cells $added

# Scan: each new flop joins its sibling's chain right after it, by one relinked scan connection. The
# sibling's successor comes from the 1.0 chain list, and the scan path to it is traced back through its
# buffers to the sibling's output.
set chain_lines [split [string trim [exec cat $::env(START_CHAINS)]] \n]
proc relink {sibling flop} {
    global chain_lines plain_names block
    set name [string map {\\ {}} [$sibling getName]]
    set index [lsearch -exact $chain_lines $name]
    if {$index < 0} {
        error "7_1_edit: $name is on no scan chain"
    }
    set next [lindex $chain_lines $index+1]
    if {$next eq "" || [string match "chain *" $next]} {
        set header [lindex [lsearch -inline -all -glob [lrange $chain_lines 0 $index] "chain *"] end]
        set net [[$block findBTerm "scan_out\[[lindex $header 1]\]"] getNet]
        set target ""
    } else {
        set target [[dict get $plain_names $next] findITerm SI]
        set net [$target getNet]
    }
    set source [pin_net $sibling QN]
    while {$net ne $source} {
        set driver [driver_of $net]
        if {![string match BUF* [[$driver getMaster] getName]] && ![string match HB* [[$driver getMaster] getName]]} {
            error "7_1_edit: the scan path after $name passes [$driver getName]"
        }
        set target [$driver findITerm A]
        set net [$target getNet]
    }
    touch [$target getNet]
    $target disconnect
    $target connect [pin_net $flop QN]
    [$flop findITerm SI] connect $source
    touch $source
    set chain_lines [linsert $chain_lines $index+1 [string map {\\ {}} [$flop getName]]]
    puts "7_1_edit: [string map {\\ {}} [$flop getName]] follows $name on its chain, [[$target getInst] getName]/[[$target getMTerm] getName] relinked"
}
relink $write_pending $drop_first
relink $overflow_second $drop_second
relink $overflow_sticky $sticky

# Chain list of 1.1, with each chain's new length
set lines {}
set length 0
set header ""
foreach line [concat $chain_lines [list "chain end"]] {
    if {[string match "chain *" $line]} {
        if {$header ne ""} {
            lappend lines [lreplace $header end end $length] {*}$members
        }
        set header $line
        set members {}
        set length 0
    } elseif {[string match "#*" $line]} {
        lappend lines "# senlis_rxp release 1.1 scan chains: release 1.0's chains with the frame-drop edit's flip-flops, cells from scan_in to scan_out"
    } else {
        lappend members $line
        incr length
    }
}
set channel [open $out_dir/scan_chains.txt w]
puts $channel [join $lines \n]
close $channel

# Supplies, legality and the edited netlist
global_connect
check_supply_pins $stage
check_placement -verbose
write_db $out_dir/${stage}_placed.odb
write_verilog $out_dir/${stage}_placed.v

# Route again only the nets that the edit touched: new nets, and nets with a new or a lost pin. The sites
# were chosen so that no other net's wire needs to move.
route_touched
set report [open $out_dir/${stage}_report.txt a]
foreach inst $added {
    puts $report [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}] [$inst getOrient]]
}
close $report
write_db $out_dir/$stage.odb
