# dbbc_bank: end every scan chain on a flop with a reset
#
# The stitcher ends each chain on the flop nearest its scan output. With the scan outputs under
# the SRAM field, chain 0 ended on an SRAM read data register, which loads the SRAM's output
# every cycle, so scan_out[0] was unknown after a functional reset in the four-state simulation
# (the other seven ended on flops that their reset and logic keep known). This step swaps each
# last flop whose value is not known to follow from its reset with the flop nearest to it, on the
# same clock and in the same stretch of the chain, whose value is: a reset flop whose data cone,
# back through logic and up to two flop stages, holds no SRAM output, no flop without a reset and
# no partition output. The chain file is written again. Synchroniser stages are not moved, so
# that no chain ends on a synchroniser's first stage and each pair stays adjacent.

namespace eval scan_tail {}

# Whether a flop's reset is driven by logic rather than tied off, through any buffers that
# repair put on the constant
proc scan_tail::has_reset {inst} {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} { return 0 }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq ""} { return 0 }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} { return 0 }
        if {![string match sg13g2_buf_* $master]} { return 1 }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Whether a flop may take the last place: its data input comes from logic, not straight from a
# flop, a tie cell or a port, and its output feeds no flop's data input. That keeps out every
# synchroniser stage (data and reset synchronisers alike) and their neighbours in a pair.
proc scan_tail::free_standing {inst} {
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL" || [llength [$d getBTerms]]} { return 0 }
    foreach other [$d getITerms] {
        if {![$other isOutputSignal]} continue
        set master [[$other getInst] getMaster]
        if {[$master findMTerm SCD] ne "NULL" || [string match sg13g2_tie* [$master getName]]} { return 0 }
    }
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
        foreach other [$q getITerms] {
            if {[[$other getMTerm] getName] eq "D" && [[[$other getInst] getMaster] findMTerm SCD] ne "NULL"} { return 0 }
        }
    }
    return 1
}

# Whether a reset flop's value follows from its reset: search its data cone back through logic
# and up to two flop stages. An SRAM or partition output, a flop without a reset or a cone
# larger than the budget fails it.
proc scan_tail::known {inst} {
    if {![scan_tail::has_reset $inst]} { return 0 }
    set pending [list [list $inst 0]]
    set seen [dict create [$inst getName] 1]
    set budget 3000
    while {[llength $pending]} {
        lassign [lindex $pending 0] current stages
        set pending [lrange $pending 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set sequential [expr {[[$current getMaster] findMTerm SCD] ne "NULL"}]
            # A flop's value comes through D; its scan, enable, clock and reset pins are held
            if {$sequential && $pin ne "D"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                if {[dict exists $seen [$source getName]]} continue
                dict set seen [$source getName] 1
                if {[incr budget -1] < 0} { return 0 }
                set master [$source getMaster]
                if {[$master isBlock]} { return 0 }
                if {[string match sg13g2_tie* [$master getName]]} continue
                if {[$master findMTerm SCD] ne "NULL"} {
                    if {![scan_tail::has_reset $source]} { return 0 }
                    if {$stages + 1 < 2} { lappend pending [list $source [expr {$stages + 1}]] }
                    continue
                }
                lappend pending [list $source $stages]
            }
        }
    }
    return 1
}

# The net that carries an element's scan data on
proc scan_tail::output_net {element k} {
    lassign $element kind name
    set block [ord::get_db_block]
    switch $kind {
        in { return [$block findNet "scan_in_buffered_$k"] }
        flop - lockup { return [[[dict get $::scan_tail::insts $name] findITerm Q] getNet] }
        block { return [[[$block findInst $name] findITerm "scan_out\[$k\]"] getNet] }
    }
    utl::error FLOW 90 "scan tail: element $kind $name has no scan output"
}

# The pin that takes an element's scan data in
proc scan_tail::input_pin {element k} {
    lassign $element kind name
    set block [ord::get_db_block]
    switch $kind {
        flop { return [[dict get $::scan_tail::insts $name] findITerm SCD] }
        out { return [[$block findInst "scan_out_buffer_$k"] findITerm A] }
    }
    utl::error FLOW 91 "scan tail: element $kind $name is not moved"
}

proc end_chains_on_reset {chain_file} {
    set block [ord::get_db_block]
    # The chain file drops the escapes from names; the database keeps them
    set ::scan_tail::insts {}
    foreach inst [$block getInsts] {
        dict set ::scan_tail::insts [string map {\\ {}} [$inst getName]] $inst
    }
    set handle [open $chain_file]
    set header ""
    set chains {}
    foreach line [split [string trim [read $handle]] \n] {
        if {[string match #* $line]} { set header $line; continue }
        lassign $line k kind name clock x y
        dict lappend chains $k [list $kind $name $clock $x $y]
    }
    close $handle
    set moved 0
    dict for {k elements} $chains {
        set last [expr {[llength $elements] - 2}]
        lassign [lindex $elements $last] kind name clock
        if {$kind ne "flop"} { utl::error FLOW 92 "scan tail: chain $k does not end on a flop" }
        if {![dict exists $::scan_tail::insts $name]} { utl::error FLOW 93 "scan tail: no instance $name" }
        set tail [dict get $::scan_tail::insts $name]
        if {[scan_tail::known $tail]} continue
        # The nearest flop with a reset in the same stretch: back to the last lockup, partition
        # or input, on the same clock
        set tail_box [[$tail findITerm Q] getBBox]
        set best -1
        set best_distance Inf
        for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
            lassign [lindex $elements $i] other_kind other_name other_clock
            if {$other_kind ne "flop" || $other_clock ne $clock} break
            set inst [dict get $::scan_tail::insts $other_name]
            if {![scan_tail::free_standing $inst] || ![scan_tail::known $inst]} continue
            set box [[$inst findITerm Q] getBBox]
            set distance [expr {abs([$box xCenter] - [$tail_box xCenter]) + abs([$box yCenter] - [$tail_box yCenter])}]
            if {$distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        if {$best < 0} { utl::error FLOW 95 "scan tail: chain $k has no flop known after reset on $clock after its last lockup or partition" }
        # Swap the two, then join again every scan input whose previous element changed
        set swapped [lreplace $elements $best $best [lindex $elements $last]]
        set swapped [lreplace $swapped $last $last [lindex $elements $best]]
        foreach position [lsort -unique -integer [list $best [expr {$best + 1}] $last [expr {$last + 1}]]] {
            set pin [scan_tail::input_pin [lindex $swapped $position] $k]
            set net [scan_tail::output_net [lindex $swapped [expr {$position - 1}]] $k]
            if {$net eq "NULL"} { utl::error FLOW 96 "scan tail: no scan net before position $position of chain $k" }
            $pin disconnect
            $pin connect $net
        }
        dict set chains $k $swapped
        incr moved
        puts [format "scan tail: chain %d ends on %s instead of %s, %.1f um apart" $k [lindex $elements $best 1] $name [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
    }
    set handle [open $chain_file w]
    puts $handle $header
    dict for {k elements} $chains {
        foreach element $elements {
            lassign $element kind name clock x y
            puts $handle "$k $kind $name $clock $x $y"
        }
    }
    close $handle
    puts "scan tail: $moved chains given a last flop known after reset"
}
