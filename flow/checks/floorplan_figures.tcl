# Floorplan figures for the floorplan check

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

proc microns {value} { return [format %.3f [expr {double($value) / $::dbu}]] }
proc box {rect} {
    return "\[[microns [$rect xMin]], [microns [$rect yMin]], [microns [$rect xMax]], [microns [$rect yMax]]\]"
}
proc quoted {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

# Port that drives a net through buffers, or nothing
proc source_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Measure the floorplan stage: cells before repair over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]
set block [[$floorplan_db getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set floorplan_cells 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } else { set floorplan_cells [expr {$floorplan_cells + $area}] }
}
set floorplan_utilization [expr {$floorplan_cells / ($core_area - $macro_area)}]
odb::dbDatabase_destroy $floorplan_db

# Measure the placed database
read_db $build_dir/4_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
set latches 0
set unstitched 0
set gates 0
set gates_on_scan_en 0
set flops_on_scan_en 0
set macros {}
set cells_in_keepouts 0
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [box [$blockage getBBox]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros "{\"name\": [quoted [$inst getName]], \"master\": [quoted $name], \"orient\": [quoted [$inst getOrient]], \"status\": [quoted [$inst getPlacementStatus]], \"box\": [box [$inst getBBox]]}"
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_sdf* $name]} {
        incr flops
        incr scan_flops
        set scd [[$inst findITerm SCD] getNet]
        set q [[$inst findITerm Q] getNet]
        if {$scd ne "NULL" && $q ne "NULL" && [$scd getName] eq [$q getName]} { incr unstitched }
        if {[source_port [[$inst findITerm SCE] getNet]] eq "scan_en"} { incr flops_on_scan_en }
    } elseif {[string match sg13g2_df* $name]} {
        incr flops
    } elseif {[string match sg13g2_dl* $name]} {
        # Latches: the lockup latches that scan puts where a chain changes clock
        incr latches
    }
    if {$name eq "sg13g2_slgcp_1"} {
        incr gates
        set sce [[$inst findITerm SCE] getNet]
        if {[source_port $sce] eq "scan_en"} { incr gates_on_scan_en }
    }
    if {[llength $blockages]} {
        set cell [$inst getBBox]
        foreach blockage [$block getBlockages] {
            set keepout [$blockage getBBox]
            if {[$cell xMin] < [$keepout xMax] && [$cell xMax] > [$keepout xMin] && [$cell yMin] < [$keepout yMax] && [$cell yMax] > [$keepout yMin]} {
                incr cells_in_keepouts
                break
            }
        }
    }
}

# Pins: side, layer and centre
set pins {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set supply [$net isSpecial]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set x [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2.0}]
            lappend pins "{\"name\": [quoted [$bterm getName]], \"supply\": $supply, \"layer\": [quoted $layer], \"x\": [microns $x], \"y\": [microns $y], \"box\": [box $shape]}"
        }
    }
}

# Rows, for the row height
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set handle [open $build_dir/floorplan_figures.json w]
puts $handle "{"
puts $handle "  \"design\": [quoted $design],"
puts $handle "  \"die\": [box $die],"
puts $handle "  \"core\": [box $core],"
puts $handle "  \"row_height\": $row_height,"
puts $handle "  \"floorplan_utilization\": [format %.4f $floorplan_utilization],"
puts $handle "  \"placed_utilization\": [format %.4f [expr {$cell_area / ([$core dx] * [$core dy] / $dbu / $dbu - $macro_area)}]],"
puts $handle "  \"flops\": $flops,"
puts $handle "  \"scan_flops\": $scan_flops,"
puts $handle "  \"latches\": $latches,"
puts $handle "  \"unstitched_scan_flops\": $unstitched,"
puts $handle "  \"scan_flops_on_scan_en\": $flops_on_scan_en,"
puts $handle "  \"clock_gates\": $gates,"
puts $handle "  \"clock_gates_on_scan_en\": $gates_on_scan_en,"
puts $handle "  \"cells_in_keepouts\": $cells_in_keepouts,"
puts $handle "  \"keepouts\": \[[join $blockages {, }]\],"
puts $handle "  \"min_signal_layer\": [quoted $min_signal_layer],"
puts $handle "  \"max_signal_layer\": [quoted $max_signal_layer],"
puts $handle "  \"macros\": \[\n    [join $macros ",\n    "]\n  \],"
puts $handle "  \"pins\": \[\n    [join $pins ",\n    "]\n  \]"
puts $handle "}"
close $handle
puts "figures: wrote $build_dir/floorplan_figures.json"
