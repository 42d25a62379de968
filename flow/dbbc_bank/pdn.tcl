# dbbc_bank power grid

source [file join [file dirname [info script]] setup.tcl]

read_kit $blocks
read_db $build_dir/2_floorplan.odb

# Connect cells, partitions and SRAM arrays to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_sram.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_sram.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Top grid: Metal1 rails in the top's rows, joined by via stacks to TopMetal1 straps across the
# whole die, which are the supply pins; TopMetal2 stays free for the chip. The straps pair every
# 40 um, so that both supplies cross the 30 um west strip. Metal5 straps between the macros
# leave channels that pdngen can't repair (PDN-0179), so Metal5 is used over the SRAMs only.
define_pdn_grid -name top -pins TopMetal1
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 40.0 -offset 4.0 -spacing 16.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Partitions: their Metal5 supply pins join the TopMetal1 straps that cross them
define_pdn_grid -name partition -macro -cells dbbc_if
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, joined to TopMetal1
define_pdn_grid -name sram -macro -cells $sram_name -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -pitch 20.0 -offset 6.0 -spacing 7.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

save_stage $build_dir/3_pdn.odb
