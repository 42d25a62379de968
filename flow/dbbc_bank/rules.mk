# Top dbbc_bank stages

$(BANK)/1_synth.stamp: $(IF)/1_synth.v FORCE
	@$(STAMP) $@ $(BANK_RTL) $(IF)/1_synth.v $(SYNTH_FILES) $(LIB)/dont_use.txt $(LIB_SLOW) ABC_DELAY_PS=$(ABC_DELAY_PS)

$(BANK)/1_synth.v: $(BANK)/1_synth.stamp
	mkdir -p $(BANK)/reports
	DESIGN=dbbc_bank OUT_DIR=$(BANK) LIB_DIR=$(LIB) FLOW_DIR=flow LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
	ABC_DELAY_PS=$(ABC_DELAY_PS) BLACKBOX_NETLISTS=$(IF)/1_synth.v RTL_FILES="$(BANK_RTL)" \
	yosys -q -l $(BANK)/synth.log -c flow/synth/synth.tcl
	mv $(BANK)/synth.v $@
	$(PYTHON) flow/lib/audit_cells.py $@ --removed $(LIB)/removed_cells.txt

$(BANK)/2_floorplan.stamp: $(BANK)/1_synth.v $(IF)/dbbc_if.lef FORCE
	@$(STAMP) $@ $(BANK)/1_synth.v $(IF)/dbbc_if.lef $(IF)/dbbc_if_slow.lib $(IF)/dbbc_if_fast.lib $(IF)/dbbc_if_typ.lib $(FLOW_LIB) \
	flow/dbbc_bank/setup.tcl flow/dbbc_bank/floorplan.tcl $(BANK_SDC)

$(BANK)/2_floorplan.odb: $(BANK)/2_floorplan.stamp
	$(OPENROAD) -log $(BANK)/floorplan.log flow/dbbc_bank/floorplan.tcl

$(BANK)/3_pdn.stamp: $(BANK)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/dbbc_bank/pdn.tcl

$(BANK)/3_pdn.odb: $(BANK)/3_pdn.stamp
	$(OPENROAD) -log $(BANK)/pdn.log flow/dbbc_bank/pdn.tcl

$(BANK)/4_place.stamp: $(BANK)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/lib/place.tcl $(BANK_SDC)

$(BANK)/4_place.odb: $(BANK)/4_place.stamp
	LEVEL=dbbc_bank $(OPENROAD) -log $(BANK)/place.log flow/lib/place.tcl

$(BANK)/5_cts.stamp: $(BANK)/4_place.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/dbbc_bank/cts.tcl $(BANK_SDC)

$(BANK)/5_cts.odb: $(BANK)/5_cts.stamp
	$(OPENROAD) -log $(BANK)/cts.log flow/dbbc_bank/cts.tcl

$(BANK)/6_eco.stamp: $(BANK)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/dbbc_bank/eco.tcl $(BANK_SDC)

$(BANK)/6_eco.odb: $(BANK)/6_eco.stamp
	$(OPENROAD) -log $(BANK)/eco.log flow/dbbc_bank/eco.tcl

$(BANK)/place.png: $(BANK)/4_place.odb
	$(PYTHON_EXE) flow/lib/picture.py $(BANK)/4_place.def $@ --lef $(CELL_LEFS) $(IF)/dbbc_if.lef

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_floorplan.odb
bank-pdn: $(BANK)/3_pdn.odb
bank-place: $(BANK)/4_place.odb
bank-cts: $(BANK)/5_cts.odb
bank-eco: $(BANK)/6_eco.odb
bank-picture: $(BANK)/place.png

bank-check: $(BANK)/4_place.odb
	LEVEL=dbbc_bank $(OPENROAD) -log $(BANK)/check_floorplan.log flow/checks/floorplan_figures.tcl
	$(PYTHON) flow/checks/check_floorplan.py dbbc_bank $(BANK)/floorplan_figures.json

bank-early: $(BANK)/1_synth.v
	signoff run signoff/dbbc_bank.toml --early $(BANK)/1_synth.v

dbbc_bank: bank-place bank-picture

