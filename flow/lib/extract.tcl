# Extraction of a routed database
#
# Run in a process of its own (openroad ... extract.tcl with ECO_LEVEL, ECO_DB and ECO_EXTRACT
# set), and read back by extract_and_read. extract_parasitics alters the routed wires in memory:
# a top database written after it broke the minimum-area rule 8,856 times, and a detailed route
# after it in the same session stopped with
#   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2469.12, 299.46) end=(2476.8, 299.88)
# on 77 nets at ports, partition pins and SRAM pins. With the extraction in another process, the
# repair, the incremental global route and the detailed route ran through with no violation.

if {[info exists ::env(ECO_EXTRACT)] && ![info exists ::extract_loaded]} {
    source [file join [file dirname [info script]] .. $::env(ECO_LEVEL) setup.tcl]
    source [file join $flow_dir lib parasitics.tcl]
    read_kit $blocks
    read_db $::env(ECO_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $::env(ECO_EXTRACT)
    puts "extract: $::env(ECO_DB) into $::env(ECO_EXTRACT)"
    exit
}
set ::extract_loaded 1

# Extract a database in a process of its own and read its wires at sign-off's scale: the
# capacitance times 1.12 at the slow corner and 0.88 at the fast one
proc extract_and_read {database name} {
    set spef $::build_dir/$name.spef
    file delete -force $spef
    exec env ECO_EXTRACT=$spef ECO_DB=$database ECO_LEVEL=$::design openroad -exit -no_init -threads 4 \
        -log $::build_dir/${name}_extract.log $::flow_dir/lib/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} { utl::error FLOW 75 "extract: no SPEF from the extraction of $database" }
    foreach {corner factor} {slow 1.12 fast 0.88} {
        exec python3 $::root_dir/flow/checks/scale_spef.py $spef $::build_dir/${name}_$corner.spef $factor
        read_spef -corner $corner $::build_dir/${name}_$corner.spef
    }
    require_parasitics
}
