# dbbc_if power grid

source [file join [file dirname [info script]] setup.tcl]

read_kit
read_db $build_dir/2_floorplan.odb

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Metal1 rails, narrow Metal4 straps up to Metal5, Metal5 straps as the supply pins
define_pdn_grid -name core -pins Metal5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -pitch 60.0 -offset 15.0 -spacing 28.0
add_pdn_stripe -grid core -layer Metal5 -width 4.0 -pitch 50.0 -offset 10.0 -spacing 21.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
pdngen

save_stage $build_dir/3_pdn.odb
