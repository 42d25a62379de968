# Instance list of a stage database

# Read the kit's views, then the database, which carries its own copy of the partition's abstract
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit_dir/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_db $::env(AUDIT_DB)

set block [ord::get_db_block]
if {$block eq "NULL"} { utl::error FLOW 90 "audit: $::env(AUDIT_DB) holds no block" }

# Write to a temporary file, so that a crash leaves no list that looks whole
set handle [open $::env(AUDIT_LIST).tmp w]
puts $handle "# instance list of $::env(AUDIT_DB), written by flow/checks/audit_dump.tcl"
puts $handle "design [$block getName]"

# List masters with their LEF class
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        puts $handle "master [$master getName] [$master getType]"
    }
}

# List ports on signal nets
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $handle "port [$bterm getName] [$bterm getIoType] [$net getName]"
}

# List instances with their place and their pins on signal nets
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    puts $handle "inst $name [[$inst getMaster] getName] [$inst getPlacementStatus] $x $y [$inst getOrient]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $handle "pin $name [[$iterm getMTerm] getName] [[$iterm getMTerm] getIoType] [$net getName]"
    }
    incr count
}
puts $handle "end $count"
close $handle
file rename -force $::env(AUDIT_LIST).tmp $::env(AUDIT_LIST)
puts "audit: $count instances of $::env(AUDIT_DB) listed in $::env(AUDIT_LIST)"
