# Top dbbc_bank stages

# The partition's timing views, read by every stage from the floorplan on
BANK_VIEWS := $(IF)/dbbc_if_slow.lib $(IF)/dbbc_if_fast.lib $(IF)/dbbc_if_typ.lib

$(BANK)/1_synth.stamp: $(SRC)/done $(IF)/1_synth.v FORCE
	@$(STAMP) $@ $(BANK_RTL) $(IF)/1_synth.v $(SYNTH_FILES) $(LIB)/dont_use.txt $(LIB_SLOW) ABC_DELAY_PS=$(ABC_DELAY_PS)

# The partition comes in as its netlist, which has no parameters, so the front end is told to
# drop the TUNERS that the top passes to it; the netlist is built at the top's default of 4
$(BANK)/1_synth.v: $(BANK)/1_synth.stamp
	mkdir -p $(BANK)/reports
	DESIGN=dbbc_bank OUT_DIR=$(BANK) LIB_DIR=$(LIB) FLOW_DIR=flow LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
	ABC_DELAY_PS=$(ABC_DELAY_PS) BLACKBOX_NETLISTS=$(IF)/1_synth.v RTL_FILES="-Wno-undefined-param-override $(BANK_RTL)" \
	yosys -q -l $(BANK)/synth.log -c flow/synth/synth.tcl
	mv $(BANK)/synth.v $@
	$(PYTHON) flow/lib/audit_cells.py $@ --removed $(LIB)/removed_cells.txt

$(BANK)/dbbc_if.lef: $(IF)/dbbc_if.lef flow/dbbc_bank/pin_access.py flow/lib/clip_abstract.py
	$(PYTHON) flow/dbbc_bank/pin_access.py $< $@

$(BANK)/2_floorplan.stamp: $(BANK)/1_synth.v $(BANK)/dbbc_if.lef FORCE
	@$(STAMP) $@ $(BANK)/1_synth.v $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) \
	flow/dbbc_bank/setup.tcl flow/dbbc_bank/floorplan.tcl $(BANK_SDC)

$(BANK)/2_floorplan.odb: $(BANK)/2_floorplan.stamp
	$(OPENROAD) -log $(BANK)/floorplan.log flow/dbbc_bank/floorplan.tcl

$(BANK)/3_pdn.stamp: $(BANK)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/dbbc_bank/pdn.tcl

$(BANK)/3_pdn.odb: $(BANK)/3_pdn.stamp
	$(OPENROAD) -log $(BANK)/pdn.log flow/dbbc_bank/pdn.tcl

# The partition's chains come from its placement; named as a file, not found by a wildcard when
# make reads this file, which on a clean checkout left them out of the stamp
$(BANK)/4_place.stamp: $(BANK)/3_pdn.odb $(IF)/4_place.odb FORCE
	@$(STAMP) $@ $< $(BANK_VIEWS) $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/dbbc_bank/detour.tcl flow/dbbc_bank/scan_tail.tcl flow/dbbc_bank/place.tcl flow/lib/scan_chains.tcl $(BANK_SDC) \
	$(IF)/scan_chains.txt

$(BANK)/4_place.odb: $(BANK)/4_place.stamp
	$(OPENROAD) -log $(BANK)/place.log flow/dbbc_bank/place.tcl

$(BANK)/5_cts.stamp: $(BANK)/4_place.odb $(IF)/clock_latency.txt FORCE
	@$(STAMP) $@ $< $(IF)/clock_latency.txt $(BANK_VIEWS) $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/dbbc_bank/detour.tcl flow/dbbc_bank/cts.tcl $(BANK_SDC)

$(BANK)/5_cts.odb: $(BANK)/5_cts.stamp
	$(OPENROAD) -log $(BANK)/cts.log flow/dbbc_bank/cts.tcl

$(BANK)/5_balance.stamp: $(BANK)/5_cts.odb $(IF)/clock_latency.txt $(BANK)/dbbc_if.lef FORCE
	@$(STAMP) $@ $< $(IF)/clock_latency.txt $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/dbbc_bank/rebalance.tcl \
	flow/dbbc_bank/balance.tcl $(BANK_SDC)

$(BANK)/5_balance.odb: $(BANK)/5_balance.stamp
	$(OPENROAD) -log $(BANK)/balance.log flow/dbbc_bank/balance.tcl

$(BANK)/6_final.stamp: $(BANK)/5_balance.odb $(BANK)/dbbc_if.lef FORCE
	@$(STAMP) $@ $< $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/dbbc_bank/detour.tcl flow/dbbc_bank/rebalance.tcl flow/lib/diodes.tcl flow/lib/antennas.tcl flow/dbbc_bank/route.tcl $(BANK_SDC)

$(BANK)/6_final.odb: $(BANK)/6_final.stamp
	$(OPENROAD) -log $(BANK)/route.log flow/dbbc_bank/route.tcl

# Clock balance on the routed database, measured on extracted wires
$(BANK)/6_clock.stamp: $(BANK)/6_final.odb $(IF)/clock_latency.txt FORCE
	@$(STAMP) $@ $< $(IF)/clock_latency.txt $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) flow/lib/parasitics.tcl flow/dbbc_bank/setup.tcl \
	flow/lib/extract.tcl flow/dbbc_bank/rebalance.tcl flow/lib/diodes.tcl flow/lib/antennas.tcl flow/dbbc_bank/clock_eco.tcl flow/checks/scale_spef.py $(BANK_SDC)

$(BANK)/6_clock.odb: $(BANK)/6_clock.stamp
	$(OPENROAD) -log $(BANK)/clock_eco.log flow/dbbc_bank/clock_eco.tcl

# Timing ECO on the routed database; its result is the top's final layout
$(BANK)/7_eco.stamp: $(BANK)/6_clock.odb FORCE
	@$(STAMP) $@ $< $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) flow/lib/parasitics.tcl flow/dbbc_bank/setup.tcl flow/dbbc_bank/detour.tcl \
	flow/lib/extract.tcl flow/lib/diodes.tcl flow/lib/antennas.tcl flow/dbbc_bank/eco_route.tcl flow/checks/scale_spef.py $(BANK_SDC)

$(BANK)/7_eco.odb: $(BANK)/7_eco.stamp
	$(OPENROAD) -log $(BANK)/eco_route.log flow/dbbc_bank/eco_route.tcl

# Layout: the kit's cells and SRAMs and the partition's GDS, merged by stream_gds.py. The rule
# names the partition's GDS as a prerequisite, so that make builds it first. It was chosen by
# whether that file existed when make read this file, so that a clean checkout took a stream
# without the partition, which stopped on the SRAM's kit cells (the first clean run of
# make signoff).
BANK_GDS_IN := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
KLAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

$(BANK)/7_eco.gds: $(BANK)/7_eco.odb flow/lib/stream_gds.py $(IF)/6_final.gds
	$(PYTHON_EXE) flow/lib/stream_gds.py $(BANK)/7_eco.def $@ --lef $(CELL_LEFS) $(BANK)/dbbc_if.lef \
		--gds $(BANK_GDS_IN) $(IF)/6_final.gds --map $(KLAYOUT_PLATFORM)/sg13g2.map

$(BANK)/place.png: $(BANK)/4_place.odb
	$(PYTHON_EXE) flow/lib/picture.py $(BANK)/4_place.def $@ --lef $(CELL_LEFS) $(BANK)/dbbc_if.lef

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-pdn: $(BANK)/3_pdn.odb
bank-place: $(BANK)/4_place.odb
bank-cts: $(BANK)/5_cts.odb
bank-balance: $(BANK)/5_balance.odb
bank-route: $(BANK)/6_final.odb
bank-clock: $(BANK)/6_clock.odb
bank-eco: $(BANK)/7_eco.odb
bank-gds: $(BANK)/7_eco.gds
$(BANK)/final.png: $(BANK)/7_eco.odb
	$(PYTHON_EXE) flow/lib/picture.py $(BANK)/7_eco.def $@ --lef $(CELL_LEFS) $(BANK)/dbbc_if.lef

bank-picture: $(BANK)/place.png
bank-final-picture: $(BANK)/final.png

bank-check: $(BANK)/4_place.odb
	LEVEL=dbbc_bank $(OPENROAD) -log $(BANK)/check_floorplan.log flow/checks/floorplan_figures.tcl
	$(PYTHON) flow/checks/check_floorplan.py dbbc_bank $(BANK)/floorplan_figures.json

bank-early: $(BANK)/1_synth.v
	signoff run signoff/dbbc_bank.toml --early $(BANK)/1_synth.v

dbbc_bank: bank-gds bank-picture bank-final-picture

# Views for chip integration, from the final database: one session per corner writes that
# corner's extracted wires and timing view, and the slow one also the abstract
.PHONY: bank-views

$(BANK)/abstract.stamp: $(BANK)/7_eco.odb $(BANK)/dbbc_if.lef FORCE
	@$(STAMP) $@ $< $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/lib/parasitics.tcl \
	flow/dbbc_bank/abstract.tcl flow/checks/scale_spef.py flow/lib/antenna_lef.py flow/lib/clip_abstract.py $(BANK_SDC)

$(BANK)/dbbc_bank_slow.lib $(BANK)/dbbc_bank_slow.spef $(BANK)/dbbc_bank.lef &: $(BANK)/abstract.stamp
	CORNER=slow $(OPENROAD) -log $(BANK)/abstract_slow.log flow/dbbc_bank/abstract.tcl
	$(PYTHON) flow/lib/antenna_lef.py --def $(BANK)/7_eco.def --cell-lef $(CELL_LEFS) $(BANK)/dbbc_if.lef \
		--abstract $(BANK)/dbbc_bank_raw.lef --out $(BANK)/dbbc_bank_antenna.lef
	$(PYTHON) flow/lib/clip_abstract.py $(BANK)/dbbc_bank_antenna.lef $(BANK)/dbbc_bank.lef

# Run the corners one at a time, as the partition's views are
$(BANK)/dbbc_bank_fast.lib $(BANK)/dbbc_bank_fast.spef &: $(BANK)/abstract.stamp | $(BANK)/dbbc_bank_slow.lib
	CORNER=fast $(OPENROAD) -log $(BANK)/abstract_fast.log flow/dbbc_bank/abstract.tcl

$(BANK)/dbbc_bank_typ.lib $(BANK)/dbbc_bank_typ.spef &: $(BANK)/abstract.stamp | $(BANK)/dbbc_bank_fast.lib
	CORNER=typ $(OPENROAD) -log $(BANK)/abstract_typ.log flow/dbbc_bank/abstract.tcl

bank-views: $(BANK)/dbbc_bank.lef $(foreach corner,slow fast typ,$(BANK)/dbbc_bank_$(corner).lib $(BANK)/dbbc_bank_$(corner).spef)
