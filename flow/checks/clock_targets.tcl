# Sample clock insertion delay and skew across both levels

set check clock_targets
set mode func
set corner slow_1p08V_125C
source [file join [file dirname [info script]] flat_load.tcl]
set clock_name smp_clk
set insertion_limit [option INSERTION_LIMIT 5.1]
set skew_limit [option SKEW_LIMIT 0.7]

# Collect the sinks: every edge-triggered register's clock pin and every SRAM clock pin
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -quiet -hierarchical -filter "ref_name == $sram_name" *]
if {![llength $srams]} { fail "no $sram_name instance found" }
foreach sram $srams {
    set pin [get_pins -of_objects $sram -filter "lib_pin_name == A_CLK"]
    dict set sinks [get_full_name $pin] $pin
}

# Take the late rising arrival of the sample clock at each sink. It carries the late derate of
# the SDC, so insertion and skew are judged as setup sees them.
set arrivals {}
set other_clock 0
set unclocked {}
dict for {name pin} $sinks {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$clock_name ni $clocks} {
        if {[llength $clocks]} { incr other_clock } else { lappend unclocked $name }
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend arrivals [list $name $late [expr {($early + $late) / 2}]]
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks get no clock, such as [lrange $unclocked 0 4]"
}
if {![llength $arrivals]} { fail "$clock_name reaches no sink" }

# Group the sinks by level, with the SRAM clock pins apart
set groups [dict create top {}]
foreach name $partition_names { dict set groups $name {} }
dict set groups SRAM {}
foreach sink $arrivals {
    set name [lindex $sink 0]
    set group top
    foreach partition $partition_names {
        if {[string match $partition/* $name]} { set group $partition }
    }
    if {[string match */A_CLK $name]} { set group SRAM }
    dict lappend groups $group [lindex $sink 1]
}
say "[llength $arrivals] sinks of $clock_name, $other_clock sinks on other clocks left out"
dict for {group times} $groups {
    if {![llength $times]} { fail "$clock_name reaches no sink in $group" }
    set times [lsort -real $times]
    say [format "  %-6s %5d sinks from %.3f to %.3f ns" $group [llength $times] [lindex $times 0] [lindex $times end]]
}
if {[llength [dict get $groups SRAM]] != [llength $srams]} {
    fail "$clock_name reaches [llength [dict get $groups SRAM]] of [llength $srams] SRAM clock pins"
}

# Rank the arrivals
set ranked [lsort -real -index 1 $arrivals]
lassign [lindex $ranked 0] earliest_pin earliest
lassign [lindex $ranked end] latest_pin latest
set skew [expr {$latest - $earliest}]
set nominal [lsort -real -index 2 $arrivals]
set nominal_skew [expr {[lindex $nominal end 2] - [lindex $nominal 0 2]}]

# Write every sink's arrivals, latest first
set handle [open $report_dir/arrivals.txt w]
puts $handle "# sink late_ns mid_ns"
foreach sink [lreverse $ranked] {
    puts $handle [format "%s %.4f %.4f" {*}$sink]
}
close $handle
say "arrivals of every sink in $report_dir/arrivals.txt"

say "latest sinks:"
foreach sink [lrange [lreverse $ranked] 0 9] {
    say [format "  %7.3f ns  %s" [lindex $sink 1] [lindex $sink 0]]
}
say "earliest sinks:"
foreach sink [lrange $ranked 0 4] {
    say [format "  %7.3f ns  %s" [lindex $sink 1] [lindex $sink 0]]
}

# Judge against the limits
set failed 0
set line [format "insertion delay %.3f ns at %s, limit %.3f ns" $latest $latest_pin $insertion_limit]
if {$latest > $insertion_limit} {
    say "$line: over"
    incr failed
} else {
    say $line
}
set line [format "skew %.3f ns (%.3f to %.3f ns), limit %.3f ns" $skew $earliest $latest $skew_limit]
if {$skew > $skew_limit} {
    say "$line: over"
    incr failed
} else {
    say $line
}
say [format "note: midway between early and late arrivals, as without derates, the skew is %.3f ns" $nominal_skew]

if {$failed} {
    say FAIL
    exit 1
}
say PASS
exit 0
