# Extraction for the views and measurements that the top reads

# The kit's extraction deck
set kit_rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Stop unless every driver of a loaded net has parasitics; unconnected outputs such as unused
# Q_N pins have no net and need none
proc require_parasitics {} {
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set said [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $said -> count] || ![regexp {Found 0 partially unannotated drivers} $said]} {
        utl::error FLOW 71 "parasitics: unexpected annotation report: [string range [string trim $said] 0 400]"
    }
    set missing {}
    foreach line [split $said \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            # An input port drives the net of its own name
            set net [get_nets -quiet $name]
        } else {
            utl::error FLOW 72 "parasitics: unannotated driver $name not found"
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { lappend missing $name }
    }
    if {[llength $missing]} {
        utl::error FLOW 73 "parasitics: [llength $missing] drivers of loaded nets have none, such as [lrange $missing 0 4]"
    }
    puts "flow: every driver of a loaded net has parasitics ($count unconnected outputs without a net)"
}
