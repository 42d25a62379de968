# dbbc_if clock tree

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db $build_dir/4_place.odb
read_constraints $sdc_func
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Estimate the clock wires on Metal3 and Metal4, where routing puts them. Metal3 has 2.4 times the
# resistance of the platform's clock layers, and against estimates on those the routed registers
# came out 0.12 to 0.30 ns later, the ones behind long nets latest.
set_wire_rc -clock -layers {Metal3 Metal4}

# Hold the tree's slew at the slow corner well inside the typical-corner limit of 150 ps at the
# clock pins
set clock_slew 0.20
set_max_transition $clock_slew -clock_path [all_clocks]

# Build the tree within the cells' fanout limit of 8: leaf clusters of at most 8 sinks within
# 100 um, and root buffers every 150 um, which gave the least spread across the 2.4 mm core
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 150
set_propagated_clock [all_clocks]
repair_clock_nets

# Split the loads of any tree buffer that drives more than 8. The tree builder adds no inner level
# where a gated branch is small, and its root then drives every leaf cluster; each group of loads,
# in order along the row, gets a buffer of its own.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 2 [lsort -integer -index 1 $loads]]
    set groups [expr {int(ceil([llength $loads] / 8.0))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * 8}] [expr {$group * 8 + 7}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members])}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members])}]
        set name "clksplit_${split}_$group"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block "${name}_net"]
        $leaf setSigType CLOCK
        foreach member $members {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $leaf
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $leaf
    }
    puts "flow: split the [llength $loads] loads of [$inst getName] into $groups groups"
    incr split
}

# Mean clock arrival at the registers of each leaf, the cell that drives them
proc leaf_arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock smp_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { utl::error FLOW 80 "balance: no clock arrival at [get_full_name $pin]" }
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} { utl::error FLOW 81 "balance: [get_full_name $pin] has no driver" }
        dict lappend arrivals [[$driver getInst] getName] $arrival
    }
    dict map {leaf values} $arrivals {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }
}

# Delay the early leaves toward the latest one. The tree builder leaves its bottom nets unbalanced,
# from a few um to 760 um long, and its gated branches one or two levels apart, so its leaves
# spread over 0.39 ns. Each round moves the registers of every leaf that is early by more than 0.6
# of a pad's delay onto a new buffer beside it. A pad on the output side leaves the leaf's input
# load, and so its neighbours, as they were. The pad's delay is measured again after each round.
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set pad_delay 0.15
set pads 0
estimate_parasitics -placement
set leaves [leaf_arrivals]
set target [tcl::mathfunc::max {*}[dict values $leaves]]
puts [format "flow: balance: %d leaves %.3f to %.3f ns" [dict size $leaves] [tcl::mathfunc::min {*}[dict values $leaves]] $target]
for {set round 1} {$round <= 5} {incr round} {
    set padded [dict create]
    dict for {leaf arrival} $leaves {
        if {$target - $arrival <= 0.6 * $pad_delay} continue
        set inst [$block findInst $leaf]
        set net [[$inst findITerm X] getNet]
        set name "clkpad_$pads"
        set pad [odb::dbInst_create $block $pad_master $name]
        $pad setLocation {*}[$inst getLocation]
        $pad setPlacementStatus PLACED
        set link [odb::dbNet_create $block "${name}_net"]
        $link setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![get_property $pin is_register_clock]} continue
            $iterm disconnect
            $iterm connect $link
        }
        [$pad findITerm A] connect $net
        [$pad findITerm X] connect $link
        dict set padded $name $arrival
        incr pads
    }
    if {![dict size $padded]} break
    estimate_parasitics -placement
    set leaves [leaf_arrivals]
    set added [dict values [dict map {name arrival} $padded { expr {[dict get $leaves $name] - $arrival} }]]
    set pad_delay [expr {[tcl::mathop::+ {*}$added] / [llength $added]}]
    puts [format "flow: balance round %d: %d pads of %.3f to %.3f ns, leaves now %.3f to %.3f ns" $round [dict size $padded] \
        [tcl::mathfunc::min {*}$added] [tcl::mathfunc::max {*}$added] \
        [tcl::mathfunc::min {*}[dict values $leaves]] [tcl::mathfunc::max {*}[dict values $leaves]]]
}
puts "flow: balance: $pads pads"

global_connect
detailed_placement

estimate_parasitics -placement
report_register_clock_arrival

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_max_transition $clock_slew -clock_path [all_clocks]
estimate_parasitics -placement

# Repair setup at the slow corner with the partition's margin, then hold at the slow and fast corners with a small margin,
# with the test controls free so that shift paths get their hold repair too
unset_case_analysis [get_ports {test_mode scan_en}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports {test_mode scan_en}]

estimate_parasitics -placement
report_timing_summary $build_dir/reports/cts.rpt "clock tree"
report_worst_slack -min
report_register_clock_arrival
report_clock_latency -scenes slow
report_clock_latency -scenes fast
report_design_area

global_connect
save_stage $build_dir/5_cts.odb
