# dbbc_bank settings

source [file join [file dirname [info script]] .. lib flow.tcl]

set design dbbc_bank
set build_dir $root_dir/build/dbbc_bank
set partition_dir $root_dir/build/dbbc_if

# The partition's abstract, with its edge pins opened, and its timing views
set partition_lef $build_dir/dbbc_if.lef
set blocks [list dbbc_if $partition_lef \
    [dict create slow $partition_dir/dbbc_if_slow.lib fast $partition_dir/dbbc_if_fast.lib]]

# The partition's scan chains, one line per element
set partition_chain_file $partition_dir/scan_chains.txt

# Constraints by mode
set sdc_func {flow/constraints/dbbc_bank_func.sdc flow/constraints/dbbc_bank_common.sdc}
set sdc_shift {flow/constraints/dbbc_bank_shift.sdc flow/constraints/dbbc_bank_common.sdc}

# Floorplan, west to east and south to north, in um
set aspect 1.6
set core_margin_x 0.96
set west_strip 30.0
set spine_strip 100.0
set north_strip 40.0
set min_east_strip 300.0
set south_margin 7.56
set partition_channel 30.0
set sram_gap 30.0
# Back-to-back SRAMs: their NWells reach their outlines, and NW.b1 asks 1.8 um of PWell between
# NWells that the deck takes for different nets (792 markers at 1.0 um). 1.84 um keeps each SRAM
# 0.92 um off the band edge, one 0.42 um track further than at 1.0 um, so that their pins stay on
# the horizontal track grid: at 2.0 um global route overflow rose from 523 to 2,081.
set sram_back_gap 1.84
set sram_pin_keepout 40.0
set sram_halo 2.0
set partition_halo 1.0

# Layers
set min_signal_layer Metal2
set max_signal_layer Metal5
set pin_layer_sides Metal3
set pin_layer_ends Metal2

# Placement
set place_density 0.60

# Wire estimates at sign-off's scale. Sign-off multiplies the extracted capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one; the flow's repairs estimated nominal capacitance, and
# the first routed top read setup +0.068 ns in the flow and -0.286 ns at sign-off. The top's
# stages therefore estimate each layer's capacitance at the same scale per corner. The
# partition, signed off on nominal estimates, keeps the shared procedure.
set wire_scale {slow 1.12 fast 0.88 typ 1.0}
rename set_wire_estimates set_nominal_wire_estimates
rename read_kit read_kit_views
proc read_kit {{blocks {}} {corners {slow fast}}} {
    set ::kit_corners $corners
    read_kit_views $blocks $corners
}
proc set_wire_estimates {} {
    set_nominal_wire_estimates
    # The platform's layer values, read from the file that the shared procedure sources
    set handle [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
    set layers {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^set_layer_rc -layer (Metal[2-5]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
            dict set layers $layer [list $resistance $capacitance]
        }
    }
    close $handle
    if {[dict size $layers] != 4} { utl::error FLOW 14 "read [dict size $layers] of 4 signal layers' values from setRC.tcl" }
    foreach name $::kit_corners {
        if {![dict exists $::wire_scale $name]} { utl::error FLOW 13 "no wire scale for corner $name" }
        set scale [dict get $::wire_scale $name]
        dict for {layer rc} $layers {
            lassign $rc resistance capacitance
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] -corner $name
        }
        set_wire_rc -signal -layers {Metal2 Metal3 Metal4} -corner $name
        set_wire_rc -clock -layers {Metal4 Metal5} -corner $name
    }
}

# The raw resets reach the data pins of the configuration link's cross-domain reset
# synchronisers, which only the ports' set_max_delay bounds. check_setup lists such an endpoint
# as unconstrained, although the timer checks it against the maximum delay, so the top accepts
# an endpoint that a max-delay path reaches and stops on any other.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    set said [string trim [utl::teeStringEnd]]
    set left {}
    set bounded 0
    foreach line [split $said \n] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} continue
        set pin [get_pins -quiet $line]
        if {[llength $pin] == 1} {
            utl::redirectStringBegin
            report_checks -to $pin -path_delay max -format end
            if {[regexp {max_delay/setup group path delay} [utl::redirectStringEnd]]} {
                incr bounded
                continue
            }
        }
        lappend left $line
    }
    if {[llength $left]} {
        utl::error FLOW 2 "check_setup found unconstrained or unclocked timing: [join $left {, }]"
    }
    puts "flow: check_setup clean, $bounded endpoints bounded by a maximum delay only"
}
