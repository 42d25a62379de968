# Partition dbbc_if stages

.PHONY: if-scan if-route if-clock if-gds

$(IF)/1_synth.stamp: $(LIB)/dont_use.txt FORCE
	@$(STAMP) $@ $(IF_RTL) $(SYNTH_FILES) $(LIB)/dont_use.txt $(LIB_SLOW) ABC_DELAY_PS=$(ABC_DELAY_PS)

$(IF)/1_synth.v: $(IF)/1_synth.stamp
	mkdir -p $(IF)/reports
	DESIGN=dbbc_if OUT_DIR=$(IF) LIB_DIR=$(LIB) FLOW_DIR=flow LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
	ABC_DELAY_PS=$(ABC_DELAY_PS) BLACKBOX_NETLISTS= RTL_FILES="$(IF_RTL)" \
	yosys -q -l $(IF)/synth.log -c flow/synth/synth.tcl
	mv $(IF)/synth.v $@
	$(PYTHON) flow/lib/audit_cells.py $@ --removed $(LIB)/removed_cells.txt

$(IF)/2_floorplan.stamp: $(IF)/1_synth.v FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/dbbc_if/floorplan.tcl $(IF_SDC)

$(IF)/2_floorplan.odb: $(IF)/2_floorplan.stamp
	$(OPENROAD) -log $(IF)/floorplan.log flow/dbbc_if/floorplan.tcl

$(IF)/3_pdn.stamp: $(IF)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/dbbc_if/pdn.tcl

$(IF)/3_pdn.odb: $(IF)/3_pdn.stamp
	$(OPENROAD) -log $(IF)/pdn.log flow/dbbc_if/pdn.tcl

$(IF)/4_place.stamp: $(IF)/3_pdn.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/lib/place.tcl flow/lib/scan_chains.tcl $(IF_SDC)

$(IF)/4_place.odb: $(IF)/4_place.stamp
	LEVEL=dbbc_if $(OPENROAD) -log $(IF)/place.log flow/lib/place.tcl

$(IF)/5_cts.stamp: $(IF)/4_place.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/dbbc_if/cts.tcl $(IF_SDC)

$(IF)/5_cts.odb: $(IF)/5_cts.stamp
	$(OPENROAD) -log $(IF)/cts.log flow/dbbc_if/cts.tcl

$(IF)/6_eco.stamp: $(IF)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/dbbc_if/eco.tcl $(IF_SDC)

$(IF)/6_eco.odb: $(IF)/6_eco.stamp
	$(OPENROAD) -log $(IF)/eco.log flow/dbbc_if/eco.tcl

$(IF)/6_route.stamp: $(IF)/5_cts.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/dbbc_if/route.tcl $(IF_SDC)

$(IF)/6_route.odb: $(IF)/6_route.stamp
	$(OPENROAD) -log $(IF)/route.log flow/dbbc_if/route.tcl

# Clock balance and timing repair on the routed database, measured on extracted wires
$(IF)/6_final.stamp: $(IF)/6_route.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/lib/parasitics.tcl flow/lib/extract.tcl flow/lib/diodes.tcl \
	flow/lib/antennas.tcl flow/dbbc_if/clock_eco.tcl flow/checks/scale_spef.py $(IF_SDC)

$(IF)/6_final.odb: $(IF)/6_final.stamp
	$(OPENROAD) -log $(IF)/clock_eco.log flow/dbbc_if/clock_eco.tcl

$(IF)/6_final.gds: $(IF)/6_final.odb flow/lib/stream_gds.py
	$(PYTHON_EXE) flow/lib/stream_gds.py $(IF)/6_final.def $@ --lef $(CELL_LEFS) \
		--gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds --map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

$(IF)/abstract.stamp: $(IF)/6_final.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/lib/parasitics.tcl flow/dbbc_if/abstract.tcl flow/checks/scale_spef.py $(IF_SDC) \
	flow/lib/antenna_lef.py flow/lib/clip_abstract.py

# Timing views one corner at a time; the abstract gets the antenna figures of its pins from the
# routed layout, and is clipped to the outline
$(IF)/dbbc_if.lef: $(IF)/abstract.stamp
	CORNER=slow $(OPENROAD) -log $(IF)/abstract_slow.log flow/dbbc_if/abstract.tcl
	CORNER=fast $(OPENROAD) -log $(IF)/abstract_fast.log flow/dbbc_if/abstract.tcl
	CORNER=typ $(OPENROAD) -log $(IF)/abstract_typ.log flow/dbbc_if/abstract.tcl
	$(PYTHON) flow/lib/antenna_lef.py --def $(IF)/6_final.def --cell-lef $(CELL_LEFS) \
		--abstract $(IF)/dbbc_if_raw.lef --out $(IF)/dbbc_if_antenna.lef
	$(PYTHON) flow/lib/clip_abstract.py $(IF)/dbbc_if_antenna.lef $@

# Clock insertion from the pin to the registers, measured on the routed partition for the top's tree
$(IF)/latency.stamp: $(IF)/6_final.odb FORCE
	@$(STAMP) $@ $< $(FLOW_LIB) flow/dbbc_if/setup.tcl flow/lib/parasitics.tcl flow/dbbc_if/latency.tcl flow/checks/scale_spef.py $(IF_SDC)

$(IF)/clock_latency.txt: $(IF)/latency.stamp
	$(OPENROAD) -log $(IF)/latency.log flow/dbbc_if/latency.tcl

$(IF)/place.png: $(IF)/4_place.odb
	$(PYTHON_EXE) flow/lib/picture.py $(IF)/4_place.def $@ --lef $(CELL_LEFS)

if-synth: $(IF)/1_synth.v
if-floorplan: $(IF)/2_floorplan.odb
if-pdn: $(IF)/3_pdn.odb
if-place: $(IF)/4_place.odb
if-cts: $(IF)/5_cts.odb
if-eco: $(IF)/6_eco.odb
if-route: $(IF)/6_route.odb
if-clock: $(IF)/6_final.odb
if-gds: $(IF)/6_final.gds
if-abstract: $(IF)/dbbc_if.lef
if-latency: $(IF)/clock_latency.txt
if-picture: $(IF)/place.png

if-scan: $(IF)/4_place.odb
	$(PYTHON) tests/scan/run_scan_shift.py $(IF)/4_place.v $(IF)/scan_chains.txt --work $(IF)/scan_shift --threads $(THREADS)

if-check: $(IF)/4_place.odb
	LEVEL=dbbc_if $(OPENROAD) -log $(IF)/check_floorplan.log flow/checks/floorplan_figures.tcl
	$(PYTHON) flow/checks/check_floorplan.py dbbc_if $(IF)/floorplan_figures.json

if-early: $(IF)/4_place.odb
	signoff run signoff/dbbc_if.toml --early $(IF)/4_place.odb

dbbc_if: if-gds if-abstract if-latency if-picture

