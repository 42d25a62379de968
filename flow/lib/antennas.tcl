# Antenna rounds after detailed routing, with a margin on the cumulative metal ratio
#
# OpenROAD's check_antennas and the kit's deck read a gate's cumulative metal ratio a little
# apart: three top gates that the check put at 199.1 to 199.8 read 200.4 to 202.4 in the strict
# reading of the GDS (make antenna-strict), against the technology LEF's 200. repair_antennas
# takes a -ratio_margin only before detailed routing; on routed wires it found none of the three.
# So after the rounds that clear the check, each gate pin whose cumulative ratio on some layer
# reaches antenna_margin percent below the LEF's limit gets a diode of its own beside it
# (diodes.tcl), and the diodes are routed in.

source [file join [file dirname [info script]] diodes.tcl]

set antenna_margin 5

# Gate pins whose cumulative metal ratio on some layer is at or over (100 - margin)% of the
# LEF's cumulative limit, as {ratio limit net pin layer}, read from check_antennas -verbose
proc antenna_near_limit {report_file} {
    check_antennas -verbose -report_file $report_file
    set floor [expr {1.0 - $::antenna_margin / 100.0}]
    set near {}
    set net ""
    set pin ""
    set layer ""
    set ratio ""
    set limits 0
    set file [open $report_file]
    while {[gets $file line] >= 0} {
        set line [string trim $line]
        if {[regexp {^Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^Pin:\s+(\S+)} $line -> pin]} continue
        if {[regexp {^Layer:\s+(\S+)} $line -> layer]} continue
        if {[regexp {^Cumulative area ratio:\s+(\S+)} $line -> ratio]} continue
        if {[regexp {^Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> limit]} {
            incr limits
            if {$limit > 0 && $ratio >= $floor * $limit} {
                lappend near [list $ratio $limit $net $pin $layer]
            }
        }
    }
    close $file
    # A report without a single cumulative limit was not read: stop rather than pass
    if {$limits == 0} {
        utl::error FLOW 60 "antennas: no cumulative area limit read from $report_file"
    }
    return $near
}

# Print the gate pins near the limit; returns them
proc report_antenna_margin {report_file stage} {
    set near [antenna_near_limit $report_file]
    puts [format "antennas: %s: %d gate pins at %d%% of the cumulative limit or more" \
        $stage [llength $near] [expr {100 - $::antenna_margin}]]
    foreach item [lsort -real -decreasing -index 0 $near] {
        lassign $item ratio limit net pin layer
        puts [format "antennas:   %7.2f of %.0f on %s at %s (net %s)" $ratio $limit $layer $pin $net]
    }
    return $near
}

# A diode beside each gate pin of the list, on the free sites of the rows outside the hard
# placement blockages, unless a diode on its net stands within 10 um and the pin is below 98% of
# the limit; returns the number added
proc margin_diodes {near} {
    set block [ord::get_db_block]
    set reach $::diode_reach
    set ::diode_reach 10.0
    diode_index 1
    set added 0
    set seen [dict create]
    foreach item $near {
        set pin [lindex $item 3]
        if {[dict exists $seen $pin]} continue
        dict set seen $pin 1
        # The report escapes brackets with a backslash, as do some of the database's names
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { utl::error FLOW 61 "antennas: no instance for pin $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} { utl::error FLOW 62 "antennas: no pin $pin" }
        # A diode already within 10 um serves, unless the pin stands within 2% of the limit
        lassign $item ratio limit
        if {[diode_served $iterm] && $ratio < 0.98 * $limit} continue
        set diode [diode_create [$iterm getNet] margin_diode]
        diode_place_near $diode $iterm gate
        incr added
    }
    set ::diode_reach $reach
    puts "antennas: $added margin diodes added"
    return $added
}

# At most three rounds of repair and detailed routing while the check reports a violation or a
# gate pin stands within the margin. A round with a violation repairs it with repair_antennas;
# one without puts margin diodes in. The fillers are taken out for the repair and put back.
proc antenna_rounds {fillers drc_report report_file repair_args route_args grt_args} {
    set rounds 0
    while {1} {
        set violations [check_antennas]
        set near [report_antenna_margin $report_file "after $rounds antenna rounds"]
        if {(!$violations && ![llength $near]) || $rounds == 3} break
        remove_fillers
        if {$violations} {
            repair_antennas $::diode_master_name -iterations 5 {*}$repair_args
        } else {
            global_route -start_incremental
            if {![margin_diodes $near]} {
                global_route -end_incremental {*}$grt_args
                filler_placement $fillers
                global_connect
                puts "antennas: every gate pin within the margin has a diode within 10 um and stands below 98% of the limit"
                break
            }
            check_placement -verbose
            global_connect
            global_route -end_incremental {*}$grt_args
        }
        filler_placement $fillers
        global_connect
        detailed_route -output_drc $drc_report -verbose 1 {*}$route_args
        incr rounds
    }
    return $rounds
}
