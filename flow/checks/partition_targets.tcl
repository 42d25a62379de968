# Partition utilization and channels

set root_dir [file normalize [file join [file dirname [info script]] .. ..]]

# Progress, failures and options
proc say {text} {
    puts "partition_targets: $text"
    flush stdout
}

proc fail {text} {
    say "FAIL: $text"
    exit 1
}

proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} { fail "missing $path" }
    return $path
}

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# Standard-cell area and core area of a block, in um2. Fill and decap cells, which have no
# signal pin, are left out, since they fill whatever the logic leaves.
proc utilization {block} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        set signals 0
        foreach pin [$master getMTerms] {
            if {[$pin getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals} { set cell_area [expr {$cell_area + $area}] }
    }
    return [expr {$cell_area / ($core_area - $macro_area)}]
}

# Targets and inputs
set target [option UTILIZATION 0.58]
set tolerance [option UTILIZATION_TOLERANCE 0.005]
set max_channel [option MAX_CHANNEL 30.0]
set floorplan_db [need_file [option IF_FLOORPLAN_DB $root_dir/build/dbbc_if/2_floorplan.odb]]
set partition_db [need_file [option IF_DB $root_dir/build/signoff_full_if/layout/final.odb]]
set top_db [need_file [option BANK_DB $root_dir/build/signoff_full_bank/layout/final.odb]]
set failed 0

# Measure the partition's floorplan utilization, which sets its width
say "floorplan from $floorplan_db"
set database [odb::dbDatabase_create]
odb::read_db $database $floorplan_db
set dbu [[$database getTech] getDbUnitsPerMicron]
set block [[$database getChip] getBlock]
if {[$block getName] ne "dbbc_if"} { fail "$floorplan_db holds [$block getName], not dbbc_if" }
set floorplan_utilization [utilization $block]
set floorplan_core [$block getCoreArea]
set floorplan_size [list [$floorplan_core dx] [$floorplan_core dy]]
odb::dbDatabase_destroy $database
set line [format "floorplan utilization %.2f%%, target %.2f%% within %.2f points" \
    [expr {100 * $floorplan_utilization}] [expr {100 * $target}] [expr {100 * $tolerance}]]
if {abs($floorplan_utilization - $target) > $tolerance} {
    say "$line: off target"
    incr failed
} else {
    say $line
}

# Measure the final partition; repair, the clock tree and hold fixing grow it from the floorplan
say "final partition from $partition_db"
set database [odb::dbDatabase_create]
odb::read_db $database $partition_db
set dbu [[$database getTech] getDbUnitsPerMicron]
set block [[$database getChip] getBlock]
if {[$block getName] ne "dbbc_if"} { fail "$partition_db holds [$block getName], not dbbc_if" }
set final_utilization [utilization $block]
set final_core [$block getCoreArea]
set partition_die [$block getDieArea]
set partition_size [list [$partition_die dx] [$partition_die dy]]
if {[list [$final_core dx] [$final_core dy]] ne $floorplan_size} {
    say "core changed from the floorplan: [lmap size $floorplan_size { microns $size }] to [microns [$final_core dx]] [microns [$final_core dy]] um"
    incr failed
}
odb::dbDatabase_destroy $database
say [format "final utilization %.2f%%, %.2f points over the floorplan" \
    [expr {100 * $final_utilization}] [expr {100 * ($final_utilization - $floorplan_utilization)}]]

# Measure the channels between neighbouring partitions at the top
say "top from $top_db"
set database [odb::dbDatabase_create]
odb::read_db $database $top_db
set dbu [[$database getTech] getDbUnitsPerMicron]
set block [[$database getChip] getBlock]
if {[$block getName] ne "dbbc_bank"} { fail "$top_db holds [$block getName], not dbbc_bank" }
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dbbc_if"} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 4} { fail "[llength $boxes] instances of dbbc_if at the top, expected 4" }

# Hold the top's abstract of the partition to the final partition's outline
set abstract [$database findMaster dbbc_if]
set abstract_size [list [$abstract getWidth] [$abstract getHeight]]
set line "partition outline [lmap size $partition_size { microns $size }] um, the top's abstract [lmap size $abstract_size { microns $size }] um"
if {$abstract_size ne $partition_size} {
    say "$line: they differ"
    incr failed
} else {
    say $line
}

# Partitions that share a stretch of x face each other across a horizontal channel, those that
# share a stretch of y across a vertical one; the channel is the gap to the nearest facing partition
set channels 0
foreach first $boxes {
    lassign $first name x0 y0 x1 y1
    set nearest ""
    foreach second $boxes {
        lassign $second other a0 b0 a1 b1
        if {$other eq $name} continue
        if {$a0 < $x1 && $x0 < $a1 && $b0 >= $y1} {
            set gap [expr {$b0 - $y1}]
        } elseif {$b0 < $y1 && $y0 < $b1 && $a0 >= $x1} {
            set gap [expr {$a0 - $x1}]
        } elseif {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
            say "$name overlaps $other"
            incr failed
            continue
        } else {
            continue
        }
        if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $other $gap] }
    }
    if {$nearest eq ""} continue
    lassign $nearest other gap
    incr channels
    set line [format "channel %s to %s %.2f um, limit %.2f um" $name $other [microns $gap] $max_channel]
    if {[microns $gap] > $max_channel} {
        say "$line: too wide"
        incr failed
    } else {
        say $line
    }
}
if {$channels != 3} {
    say "$channels channels between the four partitions, expected 3 in one column"
    incr failed
}

if {$failed} {
    say FAIL
    exit 1
}
say PASS
exit 0
