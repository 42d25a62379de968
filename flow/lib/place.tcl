# Global placement and setup repair

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

read_kit $blocks
read_db $build_dir/3_pdn.odb
read_constraints $sdc_func
set_approved_cells
set_wire_estimates
set_routing_layers -signal $min_signal_layer-$max_signal_layer
check_constraints

# Leave the test controls free while repairing, so that scan_en and the reset bypass get their
# buffer trees; the modes hold them by case analysis in every report and at sign-off
unset_case_analysis [get_ports {test_mode scan_en}]

# Buffer every port next to its pin
buffer_ports -inputs -outputs

# Place by timing
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location; a block's own chains come from the file beside its view
source $flow_dir/lib/scan_chains.tcl
set block_chain_file ""
foreach {name lef libs} $blocks { set block_chain_file [file join [file dirname $lef] scan_chains.txt] }
stitch_scan_chains $build_dir/scan_chains.txt -block_chain_file $block_chain_file

estimate_parasitics -placement
report_timing_summary $build_dir/reports/place_global.rpt "global placement"

# Repair slew, capacitance and fanout, then setup at the slow corner
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the placed timing and cells in functional mode
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
report_timing_summary $build_dir/reports/place.rpt "placed"
report_design_area

# Hold every supply pin to its net, the repair's new cells too, and the nets to the grid
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            incr unconnected
        }
    }
}
if {$unconnected} {
    utl::error FLOW 3 "$unconnected supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
