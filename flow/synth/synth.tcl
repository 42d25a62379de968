# Synthesis to the approved cells

yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set liberty $::env(LIB_SLOW)
set sram_liberty $::env(SRAM_LIB_SLOW)
set period_ps $::env(ABC_DELAY_PS)

proc read_list {path} {
    set handle [open $path]
    set words [split [string trim [read $handle]] \n]
    close $handle
    return $words
}

proc count {selection} {
    tee -q -o $::out/count.tmp select -count {*}$selection
    set handle [open $::out/count.tmp]
    regexp {(\d+) objects} [read $handle] -> number
    close $handle
    file delete $::out/count.tmp
    return $number
}

# Read cells and macros as black boxes
read_liberty -lib $liberty
read_liberty -lib $sram_liberty
foreach netlist [split $::env(BLACKBOX_NETLISTS)] {
    if {$netlist ne ""} { read_verilog -lib $netlist }
}

# Read the RTL
read_slang {*}$::env(RTL_FILES) --top $design
hierarchy -check -top $design

# Elaborate and optimise flat
synth -top $design -flatten -booth -run begin:fine
opt -full
memory_map
opt -full
# Map adders to parallel prefix trees; the default carry chain misses the period
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast -purge
chformal -remove

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to the reset flop only; scan replaces it below
set dont_use [read_list $::env(LIB_DIR)/dont_use.txt]
set flop_dont_use {}
foreach cell [concat $dont_use sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
        sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1] {
    lappend flop_dont_use -dont_use $cell
}
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DLATCH_P_} x -cell {$_DLATCH_N_} x
dfflibmap -liberty $liberty {*}$flop_dont_use
opt

# Map logic with ABC, away from the removed cells
setundef -zero
set abc_dont_use {}
foreach cell $dont_use { lappend abc_dont_use -dont_use $cell }
# Map for delay without area rewriting first, which turns prefix trees back into ripple carries
abc -liberty $liberty -D $period_ps {*}$abc_dont_use \
    -constr $::env(FLOW_DIR)/synth/abc.constr -script $::env(FLOW_DIR)/synth/abc_speed.script
opt_clean -purge

# Replace every flop with its scan twin, shift enable from scan_en
techmap -map $::env(FLOW_DIR)/synth/scan_flop.v
tee -q -o $out/flops.tmp select -list t:sg13g2_sdfrbp_1
set flops [read_list $out/flops.tmp]
file delete $out/flops.tmp
yosys cd $design
foreach flop $flops {
    connect -nomap -port [string range $flop [string length $design/] end] SCE scan_en
}
yosys cd ..

# Tie constants and clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped

# Report cells
tee -q -o $out/synth_stat.txt stat -liberty $liberty -liberty $sram_liberty
set total [count "t:sg13g2_*"]
set buffers [count "t:sg13g2_buf_*"]
set ties [count "t:sg13g2_tie*"]
set scan_flops [count "t:sg13g2_sdfrbp_*"]
set gates [count "t:sg13g2_slgcp_1"]
set logic [expr {$total - $buffers - $ties}]
set summary [open $out/synth_cells.txt w]
puts $summary "cells $total"
puts $summary "logic_cells $logic"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "scan_flops $scan_flops"
puts $summary "clock_gates $gates"
close $summary
puts "synth: $design $total cells, $logic logic cells without buffers and ties, $scan_flops scan flops, $gates clock gates"

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
