# Channel enable ECO on the routed release 1.0 top

source [file join [file dirname [info script]] setup.tcl]

read_kit $blocks
read_db $release_dir/7_eco.odb
set ::clock_tree_built 1
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Record the released cells and their places
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $released] cells in the release 1.0 top"

# The incremental global route follows every net that the edits below touch
global_route -start_incremental

set new_cells {}
set new_flops {}
set touched_nets {}

proc add_cell {name master near} {
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} { utl::error FLOW 23 "no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $library_master $name]
    if {$inst eq "NULL"} { utl::error FLOW 24 "cannot create $name" }
    $inst setLocation {*}$near
    $inst setPlacementStatus PLACED
    lappend ::new_cells $inst
    return $inst
}

# Net names end in _net, apart from every instance name, since a SPEF's name map would
# otherwise give one index to a net and a cell of the same name
proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    if {$net eq "NULL"} { utl::error FLOW 25 "cannot create net $name" }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLOW 26 "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        lappend ::touched_nets [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
}

# Follow a net up through buffers and inverters to the cell or port that starts it; the
# result names that source and counts the inversions on the way
proc net_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { return [list port:[$bterm getName] $inversions] }
            return [list none $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [pin_net $inst A]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [pin_net $inst A]
            incr inversions
        } else {
            return [list [$inst getName]/[[$driver getMTerm] getName] $inversions]
        }
    }
    utl::error FLOW 27 "net [$net getName] has no source within 64 buffers"
}

# Pick the net that drives PIN of released flops near a point, from the same source as the
# reference net and with fewer than eight loads, the library's fanout limit
set released_flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} { lappend released_flops $inst }
}
array set source_of {}
proc cached_source {net} {
    set name [$net getName]
    if {![info exists ::source_of($name)]} { set ::source_of($name) [net_source $net] }
    return $::source_of($name)
}
proc nearby_net {pin reference point radius} {
    set source [cached_source $reference]
    lassign $point x y
    set best NULL
    set best_distance [expr {$radius * $::dbu}]
    foreach inst $::released_flops {
        lassign [inst_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance >= $best_distance} continue
        set net [pin_net $inst $pin]
        if {[input_loads $net] >= 8} continue
        if {[cached_source $net] ne $source} continue
        set best $net
        set best_distance $distance
    }
    return $best
}

proc nearby_net_any {pin reference point} {
    set source [cached_source $reference]
    lassign $point x y
    set best NULL
    set best_distance {}
    foreach inst $::released_flops {
        lassign [inst_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance ne "" && $distance >= $best_distance} continue
        set net [pin_net $inst $pin]
        if {[cached_source $net] ne $source} continue
        set best $net
        set best_distance $distance
    }
    return $best
}

# Nets of the sample clock, the sample reset and the scan enable, from a released flop
set reference_flop [find_inst "[channel_prefix 0 0].u_packer.fill_half_reg"]
set clock_reference [pin_net $reference_flop CLK]
set reset_reference [pin_net $reference_flop RESET_B]
set scan_reference [pin_net $reference_flop SCE]
puts "eco: clock from [net_source $clock_reference], reset from [net_source $reset_reference], scan enable from [net_source $scan_reference]"

# Hang a new flop on a net with a spare load nearby. Failing that, a clock pin takes a new leaf
# buffer, and a reset or scan enable pin a net further away or a new buffer; a new buffer is
# driven from the same net as the nearest full net's buffer, so its delay matches that net's.
set eco_buffers {}
proc spare_net {pin reference point} {
    set net [nearby_net $pin $reference $point 150]
    if {$net ne "NULL"} { return $net }
    lassign $point x y
    foreach buffer $::eco_buffers {
        if {[cached_source [pin_net $buffer A]] ne [cached_source $reference]} continue
        lassign [inst_centre $buffer] cx cy
        set net [pin_net $buffer X]
        if {abs($cx - $x) + abs($cy - $y) < 150 * $::dbu && [input_loads $net] < 8} { return $net }
    }
    if {$pin ne "CLK"} {
        set net [nearby_net $pin $reference $point 400]
        if {$net ne "NULL"} { return $net }
    }
    set full [nearby_net_any $pin $reference $point]
    set full_driver [[net_driver $full] getInst]
    if {![string match sg13g2_buf_* [[$full_driver getMaster] getName]]} {
        utl::error FLOW 216 "[$full getName] is not driven by a buffer"
    }
    set parent [pin_net $full_driver A]
    if {[input_loads $parent] >= 8} {
        utl::error FLOW 217 "the net [$parent getName] above [$full getName] has no spare load"
    }
    set index [llength $::eco_buffers]
    set buffer [add_cell eco_ce_buffer_$index [[$full_driver getMaster] getName] [list $x $y]]
    connect $buffer A $parent
    set net [add_net eco_ce_buffer_$index]
    $net setSigType [$full getSigType]
    connect $buffer X $net
    lappend ::eco_buffers $buffer
    set ::source_of([$net getName]) [cached_source $full]
    puts "eco: new $pin buffer [$buffer getName] on [$parent getName], beside the full net [$full getName]"
    return $net
}

proc hook_flop {flop} {
    set point [inst_centre $flop]
    connect $flop CLK [spare_net CLK $::clock_reference $point]
    connect $flop RESET_B [spare_net RESET_B $::reset_reference $point]
    connect $flop SCE [spare_net SCE $::scan_reference $point]
}

# Write decode of the channel enable register, beside the top's write registers
set write_reg [find_inst u_cfg_link.top_wr_reg]
set near_decode [$write_reg getLocation]
foreach bit {0 1 2 3 4 5 6 7} {
    set address($bit) [pin_net [find_inst "u_cfg_link.top_addr\\\[$bit\\\]_reg"] Q]
}
set decode_high [add_cell eco_ce_decode_high sg13g2_and3_1 $near_decode]
set decode_low [add_cell eco_ce_decode_low sg13g2_nor3_2 $near_decode]
set decode_top [add_cell eco_ce_decode_top sg13g2_nor3_2 $near_decode]
set decode [add_cell eco_ce_decode sg13g2_and3_1 $near_decode]
connect $decode_high A $address(0)
connect $decode_high B $address(3)
connect $decode_high C [pin_net $write_reg Q]
connect $decode_low A $address(1)
connect $decode_low B $address(2)
connect $decode_low C $address(4)
connect $decode_top A $address(5)
connect $decode_top B $address(6)
connect $decode_top C $address(7)
foreach {inst pin decode_pin} [list $decode_high X A $decode_low Y B $decode_top Y C] {
    set net [add_net [$inst getName]]
    connect $inst $pin $net
    connect $decode $decode_pin $net
}

# Drive the sixteen write selects through two buffers of eight loads each
set write_select [add_net eco_ce_write_select]
connect $decode X $write_select
for {set half 0} {$half < 2} {incr half} {
    set buffer [add_cell eco_ce_write_buffer_$half sg13g2_buf_4 $near_decode]
    connect $buffer A $write_select
    set select_net($half) [add_net eco_ce_write_buffer_$half]
    connect $buffer X $select_net($half)
}

# Channel enable register, beside its write data; each flop holds the inverse of its bit
for {set p 0} {$p < 4} {incr p} {
    for {set t 0} {$t < $tuners} {incr t} {
        set k [expr {$p * $tuners + $t}]
        set data_reg [find_inst "u_cfg_link.top_wdata\\\[$k\\\]_reg"]
        set near [$data_reg getLocation]
        set flop [add_cell [enable_register $p $t] sg13g2_sdfrbp_1 $near]
        set select [add_cell eco_ce_enable_select_$k sg13g2_mux2_2 $near]
        set disabled($k) [add_net eco_ce_disabled_$k]
        set next [add_net eco_ce_enable_next_$k]
        connect $flop Q $disabled($k)
        connect $select A0 $disabled($k)
        connect $select A1 [pin_net $data_reg Q_N]
        connect $select S $select_net([expr {$k / 8}])
        connect $select X $next
        connect $flop D $next
        lappend new_flops $flop
        set enable_flop($k) $flop
    }
}

# Find the block start of a partition: the AND of its packer valid and block start flops
proc block_start_net {p} {
    set start [pin_net [find_inst "u_block_path.gen_part\\\[$p\\\].u_timebase.block_start_reg"] Q]
    set valid [pin_net [find_inst "[channel_prefix $p 0].u_packer.sample_valid_reg"] Q]
    foreach iterm [$start getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} continue
        set inputs [list [lindex [net_source [pin_net $inst A]] 0] [lindex [net_source [pin_net $inst B]] 0]]
        if {[lsort $inputs] eq [lsort [list [lindex [net_source $start] 0] [lindex [net_source $valid] 0]]]} {
            puts "eco: block start of partition $p from [$inst getName]"
            return [pin_net $inst X]
        }
    }
    utl::error FLOW 29 "no AND of packer valid and block start in partition $p"
}

# Input of a two-input OR that does not come from the given register
proc other_input {inst register} {
    set source [lindex [net_source [pin_net $register Q]] 0]
    set found {}
    foreach pin {A B} {
        if {[lindex [net_source [pin_net $inst $pin]] 0] ne $source} { lappend found $pin }
    }
    if {[llength $found] != 1} {
        utl::error FLOW 210 "[$inst getName]: [llength $found] inputs not from [$register getName]"
    }
    return [lindex $found 0]
}

# Each channel: the active flop, and its gates on the block's completion, its discard and its
# SRAM enable
for {set p 0} {$p < 4} {incr p} {
    set start [block_start_net $p]
    for {set t 0} {$t < $tuners} {incr t} {
        set k [expr {$p * $tuners + $t}]
        set prefix [channel_prefix $p $t]
        set fill_half [find_inst "$prefix.u_packer.fill_half_reg"]
        set discard_reg [find_inst "$prefix.u_packer.discard_reg"]
        set sram_enable_reg [find_inst "$prefix.sram_enable_reg"]
        set stamp_gate [find_inst "$prefix.u_packer.u_stamp_gate.u_cell"]
        set read_enable_reg [find_inst "u_block_path.read_enable\\\[$k\\\]_reg"]

        # Take the enable at each block start
        set near [$fill_half getLocation]
        set flop [add_cell [active_register $p $t] sg13g2_sdfrbp_1 $near]
        set select [add_cell eco_ce_active_select_$k sg13g2_mux2_2 $near]
        set inactive [add_net eco_ce_inactive_$k]
        set active [add_net eco_ce_active_$k]
        set next [add_net eco_ce_active_next_$k]
        connect $flop Q $inactive
        connect $flop Q_N $active
        connect $select A0 $inactive
        connect $select A1 $disabled($k)
        connect $select S $start
        connect $select X $next
        connect $flop D $next
        lappend new_flops $flop

        # Gate the kept block: its select of the fill half, its ready flag and its stamp gate
        set half_select [[net_driver [pin_net $fill_half D]] getInst]
        if {![string match sg13g2_mux2_* [[$half_select getMaster] getName]]} {
            utl::error FLOW 211 "[$fill_half getName] is not fed by a multiplexer"
        }
        set kept [pin_net $half_select S]
        set gate_driver [[net_driver [pin_net $stamp_gate GATE]] getInst]
        if {[lsearch -exact [list [pin_net $gate_driver A] [pin_net $gate_driver B]] $kept] < 0} {
            utl::error FLOW 212 "the kept block of channel $k does not open its stamp gate"
        }
        set kept_gate [add_cell eco_ce_kept_$k sg13g2_and2_1 $near]
        set kept_active [add_net eco_ce_kept_$k]
        set kept_loads {}
        foreach iterm [$kept getITerms] {
            if {[$iterm isInputSignal]} { lappend kept_loads $iterm }
        }
        foreach iterm $kept_loads {
            connect [$iterm getInst] [[$iterm getMTerm] getName] $kept_active
        }
        connect $kept_gate A $kept
        connect $kept_gate B $active
        connect $kept_gate X $kept_active
        puts "eco: channel $k kept block moved from [llength $kept_loads] loads of [$kept getName]"

        # Count a discard only in an active block
        set discard_next [pin_net $discard_reg D]
        set discard_gate [add_cell eco_ce_discard_$k sg13g2_and2_1 [$discard_reg getLocation]]
        set discard_active [add_net eco_ce_discard_$k]
        connect $discard_gate A $discard_next
        connect $discard_gate B $active
        connect $discard_gate X $discard_active
        connect $discard_reg D $discard_active

        # Stop the write at the channel's own SRAM enable; the read keeps its path
        set enable_or [[net_driver [pin_net $sram_enable_reg D]] getInst]
        if {![string match sg13g2_or2_* [[$enable_or getMaster] getName]]} {
            utl::error FLOW 213 "[$sram_enable_reg getName] is not fed by an OR"
        }
        set write_pin [other_input $enable_or $read_enable_reg]
        set write_request [pin_net $enable_or $write_pin]
        set write_gate [add_cell eco_ce_write_$k sg13g2_and2_1 [$sram_enable_reg getLocation]]
        set write_active [add_net eco_ce_write_$k]
        connect $write_gate A $write_request
        connect $write_gate B $active
        connect $write_gate X $write_active
        connect $enable_or $write_pin $write_active
    }
}
puts "eco: [llength $new_cells] cells added before placement"

# Clock, reset and scan enable of the new flops, from released nets nearby
foreach flop $new_flops {
    hook_flop $flop
    puts "eco: [$flop getName] clock [[pin_net $flop CLK] getName], reset [[pin_net $flop RESET_B] getName], scan enable [[pin_net $flop SCE] getName]"
}

# Place the new cells in free sites: take the fill out, legalise only the new cells, and put
# back every filler that no new cell covers, under its own name
set filler_places [record_fillers]
remove_fillers
lock_released $released
detailed_placement
check_placement -verbose
unlock_released

restore_fillers $filler_places $released ECO_EDIT_FILLER_


# Report how far each new cell landed from its anchor
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    puts [format "eco: placed %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Stitch each new flop into its chain ahead of the nearest flop of the sample clock on a
# chain; the chain file gets the new order
set chain_file $release_dir/scan_chains.txt
set handle [open $chain_file]
set chain_lines [split [string trimright [read $handle] \n] \n]
close $handle
set chain_flops {}
foreach line $chain_lines {
    if {[string match "#*" $line]} continue
    lassign $line chain kind name clock
    if {$kind eq "flop" && $clock eq "smp_clk"} { lappend chain_flops $name }
}
set stitched {}
foreach flop $new_flops {
    lassign [inst_centre $flop] x y
    set best {}
    set best_distance {}
    foreach name $chain_flops {
        if {[lsearch -exact $stitched $name] >= 0} continue
        set inst [find_inst [string map {[ \\[ ] \\]} $name]]
        lassign [inst_centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    set next [find_inst [string map {[ \\[ ] \\]} $best]]
    set shift_in [pin_net $next SCD]
    set flop_out [pin_net $flop Q]
    connect $flop SCD $shift_in
    connect $next SCD $flop_out
    lappend stitched $best
    set flop_name [string map {\\[ [ \\] ]} [$flop getName]]
    set index [lsearch -regexp $chain_lines "^\\d+ flop [string map {[ \\[ ] \\] . \\.} $best] "]
    if {$index < 0} { utl::error FLOW 215 "$best is not in $chain_file" }
    lassign [lindex $chain_lines $index] chain
    set chain_lines [linsert $chain_lines $index [format "%s flop %s smp_clk %.2f %.2f" $chain $flop_name \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    puts [format "eco: %s stitched into chain %s ahead of %s, %.1f um away" $flop_name $chain $best [expr {double($best_distance) / $dbu}]]
}
set handle [open $build_dir/scan_chains.txt w]
puts $handle [join $chain_lines \n]
close $handle

# Nothing released may have moved, changed size or gone
set touched [lsort -unique [lmap net $touched_nets { $net getName }]]
puts "eco: [llength $new_cells] cells added; [llength $touched] nets touched"
check_released $released

save_stage $build_dir/8_1_edit.odb

# Route the touched nets; the rest keep their wires
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/congestion_edit.rpt
detailed_route -output_drc $build_dir/reports/edit_drc.rpt -verbose 1 -droute_end_iter 10

# Rerouted nets can break the antenna rule
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    lock_released $released
    repair_antennas sg13g2_antennanp -iterations 5 -allow_congestion
    unlock_released
    restore_fillers $filler_places $released ECO_EDIT_FILLER_
    detailed_route -output_drc $build_dir/reports/edit_drc.rpt -verbose 1 -droute_end_iter 10
    incr rounds
}
check_antennas -report_file $build_dir/reports/edit_antenna.rpt
check_released $released

save_stage $build_dir/8_2_route.odb
write_def $build_dir/8_2_route.def
write_verilog -remove_cells $fillers $build_dir/8_2_route.v
