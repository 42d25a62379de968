# Link netlist for the reset sweep

yosys -import

set out $::env(OUT_DIR)
set liberty $::env(LIB_SLOW)

set handle [open $::env(DONT_USE)]
set dont_use [split [string trim [read $handle]] \n]
close $handle

# Read the link and elaborate it flat
read_liberty -lib $liberty
read_slang {*}$::env(RTL_FILES) --top cfg_link
hierarchy -check -top cfg_link
synth -top cfg_link -flatten -run begin:fine
opt -full
memory_map
opt -full
techmap
opt -fast -purge

# Name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Map flops to the plain reset flop
set flop_dont_use {}
foreach cell [concat $dont_use sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
        sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1] {
    lappend flop_dont_use -dont_use $cell
}
dfflegalize -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
dfflibmap -liberty $liberty {*}$flop_dont_use
opt

# Map logic to the approved cells
setundef -zero
set abc_dont_use {}
foreach cell $dont_use { lappend abc_dont_use -dont_use $cell }
abc -liberty $liberty -D $::env(ABC_DELAY_PS) {*}$abc_dont_use \
    -constr $::env(FLOW_DIR)/synth/abc.constr -script $::env(FLOW_DIR)/synth/abc_speed.script
opt_clean -purge

# Tie constants and write the netlist
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
tee -o $out/cells.rpt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $out/cfg_link_named.v
