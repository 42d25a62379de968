# Channel enable ECO setup

source [file join [file dirname [info script]] .. .. dbbc_bank setup.tcl]

# The release 1.0 top is the start; the ECO writes only under its own folder
set release_dir $build_dir
set build_dir $root_dir/build/eco/channel_enable
file mkdir $build_dir/reports

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set tuners 4

# Names of the new registers, as synthesis of the patched RTL gives them, so that the
# equivalence proof pairs them by name. Each holds the inverse of its bit, since the library's
# scan flop resets to 0 and both registers reset to 1.
proc enable_register {partition tuner} {
    return "u_block_path.gen_part\\\[$partition\\\].gen_tuner\\\[$tuner\\\].u_packer.enable_reg"
}
proc active_register {partition tuner} {
    return "u_block_path.gen_part\\\[$partition\\\].gen_tuner\\\[$tuner\\\].active_reg"
}
proc channel_prefix {partition tuner} {
    return "u_block_path.gen_part\\\[$partition\\\].gen_tuner\\\[$tuner\\\]"
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { utl::error FLOW 21 "no instance $name" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLOW 22 "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc input_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc record_fillers {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $::fillers $master] < 0} continue
        lappend places [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Put back every recorded filler that no new cell covers, under its own name, so that the
# released fill keeps its names, and fill what is left by hand: the placer's own fill ignores
# fillers made here and covers them again
proc restore_fillers {filler_places released prefix} {
    set block [ord::get_db_block]
    set covered {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} continue
        set box [$inst getBBox]
        lappend covered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set restored 0
    set gaps [dict create]
    foreach filler $filler_places {
        lassign $filler name master location orient
        set library_master [[ord::get_db] findMaster $master]
        lassign $location x y
        set x1 [expr {$x + [$library_master getWidth]}]
        set y1 [expr {$y + [$library_master getHeight]}]
        set overlap 0
        foreach box $covered {
            lassign $box bx0 by0 bx1 by1
            if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { set overlap 1; break }
        }
        if {$overlap} {
            dict lappend gaps [list $y $orient] [list $x $x1]
            continue
        }
        set inst [odb::dbInst_create $block $library_master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }

    # Fill what the new cells leave of the dropped fillers, widest cells first
    set widths {}
    foreach master $::fillers {
        lappend widths [list [[[ord::get_db] findMaster $master] getWidth] $master]
    }
    set widths [lsort -integer -decreasing -index 0 $widths]
    set added 0
    dict for {row spans} $gaps {
        lassign $row y orient
        set cells {}
        foreach box $covered {
            lassign $box bx0 by0 bx1 by1
            if {$by0 <= $y && $by1 > $y} { lappend cells [list $bx0 $bx1] }
        }
        foreach span $spans {
            lassign $span x x1
            set free [list [list $x $x1]]
            foreach cell $cells {
                lassign $cell cx0 cx1
                set next {}
                foreach piece $free {
                    lassign $piece px0 px1
                    if {$cx1 <= $px0 || $cx0 >= $px1} { lappend next $piece; continue }
                    if {$cx0 > $px0} { lappend next [list $px0 $cx0] }
                    if {$cx1 < $px1} { lappend next [list $cx1 $px1] }
                }
                set free $next
            }
            foreach piece $free {
                lassign $piece px0 px1
                while {$px0 < $px1} {
                    set placed 0
                    foreach entry $widths {
                        lassign $entry width master
                        if {$px0 + $width > $px1} continue
                        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}[incr ::eco_filler_count]]
                        $inst setOrient $orient
                        $inst setLocation $px0 $y
                        $inst setPlacementStatus PLACED
                        set px0 [expr {$px0 + $width}]
                        incr added
                        set placed 1
                        break
                    }
                    if {!$placed} { utl::error FLOW 221 "a gap of [expr {$px1 - $px0}] DBU at y $y takes no filler" }
                }
            }
        }
    }
    puts "eco: $restored fillers put back, [dict size $gaps] rows with fillers taken out where new cells stand, $added new fillers in what is left"
    global_connect
}
set eco_filler_count 0

# Hold the released cells in place while new ones are legalised; the released dictionary maps
# each name to its master and place in the start database
proc lock_released {released} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isFixed]} continue
        if {[dict exists $released [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
}

proc unlock_released {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

proc check_released {released} {
    set changed 0
    dict for {name record} $released {
        lassign $record master location
        if {[lsearch -exact $::fillers $master] >= 0} continue
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
            if {$changed < 20} {
                set now [expr {$inst eq "NULL" ? "removed" : "[[$inst getMaster] getName] at [$inst getLocation]"}]
                puts "eco: released cell $name is $now, was $master at $location"
            }
            incr changed
        }
    }
    if {$changed} { utl::error FLOW 220 "$changed released cells were moved, resized or removed" }
    puts "eco: no released cell moved, resized or removed"
}
