# Flat timing across the hierarchy

set check flat_timing
source [file join [file dirname [info script]] flat_load.tcl]
set margin [option SLACK_MARGIN 0.0]

# Write the worst paths of each side
set report $report_dir/${mode}_$corner.rpt
set handle [open $report w]
puts $handle "flat timing of dbbc_bank, mode $mode, corner $corner"
close $handle
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
say "paths in $report"

# Judge setup and hold against the margin
set failed 0
foreach {side name} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {$worst eq "" || abs($worst) > 1e20} { fail "no $name path was timed" }
    set line [format "%s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $name $worst $total]
    if {$worst < $margin} {
        say "$line, below [format %.3f $margin] ns"
        incr failed
        report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -slack_max $margin
    } else {
        say $line
    }
}

if {$failed} {
    say "FAIL ($mode $corner)"
    exit 1
}
say "PASS ($mode $corner)"
exit 0
