# dbbc_if clock insertion delay from its clock pin to its registers, for the top's tree
#
# The top balances its registers against the partitions' flops. The clock-tree arcs of the
# timing views (write_timing_model) read 1.16 to 1.45 ns, while flat timing over both levels
# read 1.78 to 2.08 ns from the partition's pin to its flops, so a tree balanced to the views
# left the partitions 0.6 ns late. This measures the insertion the way flat timing sees it:
# the routed partition with extracted wires, the late derate of the constraints, and the slew
# that the top's trunk gives at the pin.

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib parasitics.tcl]

read_kit {} {slow}
read_db $build_dir/6_final.odb
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# The top drives the pin from a sg13g2_buf_16 at the end of its trunk. The port gets that cell
# as its driver, and the insertion counts from the port: the driver's delay into the partition's
# wire is counted here and in the top's timing of its trunk, and the wire itself only here.
# On R8 this read a mean of 1.901 ns where flat timing over both levels read 1.94 ns from the
# trunk's last buffer to the partition's flops. With an ideal source and that buffer's 0.1 ns
# slew at the pin instead, it read 2.177 ns, past flat timing; from the far end of the wire,
# as the first measurement was taken, 1.782 ns.
set_driving_cell -lib_cell sg13g2_buf_16 -pin X [get_ports smp_clk]
# Extract with the kit's deck, and read the result back: extract_parasitics alone leaves the
# timer's nets without parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build_dir/latency.spef
# At sign-off's scale for the slow corner, capacitance times 1.12, as the views (abstract.tcl)
exec python3 $root_dir/flow/checks/scale_spef.py $build_dir/latency.spef $build_dir/latency_scaled.spef 1.12
read_spef $build_dir/latency_scaled.spef
require_parasitics
if {[info exists ::env(PROBE)]} { report_checks -to [get_pins $::env(PROBE)] -format full_clock_expanded -fields {slew cap} -digits 3 }

set port_loads [get_pins -of_objects [get_nets smp_clk] -filter "direction == input"]
if {![llength $port_loads]} { utl::error FLOW 74 "latency: smp_clk drives no pin" }
set start [get_property [sta::get_port_pin [get_ports smp_clk]] arrival_max_rise]
if {$start eq ""} { utl::error FLOW 75 "latency: no arrival at the smp_clk port" }
set load_arrival [tcl::mathfunc::min {*}[lmap pin $port_loads {get_property $pin arrival_max_rise}]]
puts [format "latency: port arrival %.3f ns, first loads %.3f ns" $start $load_arrival]
set values {}
foreach pin [all_registers -clock smp_clk -clock_pins] {
    set value [get_property $pin arrival_max_rise]
    if {$value ne ""} { lappend values [expr {$value - $start}] }
}
if {![llength $values]} { utl::error FLOW 70 "latency: no clocked register found" }
set values [lsort -real $values]
set count [llength $values]
set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
set handle [open $build_dir/clock_latency.txt w]
puts $handle "# dbbc_if smp_clk insertion from its pin, slow corner, capacitance times 1.12, late derate, ns (flow/dbbc_if/latency.tcl)"
puts $handle [format "min %.3f" [lindex $values 0]]
puts $handle [format "mean %.3f" $mean]
puts $handle [format "max %.3f" [lindex $values end]]
puts $handle "registers $count"
puts $handle [format "pin_arrival %.3f" $start]
puts $handle [format "load_arrival %.3f" $load_arrival]
close $handle
puts [format "latency: %d registers from %.3f to %.3f ns, mean %.3f" $count [lindex $values 0] [lindex $values end] $mean]
