# Release 1.1: the channel enable ECO on the release 1.0 top
#
# Release 1.2 lays the top out afresh with the channel enable in its RTL, so the Makefile no
# longer includes this file and CI does not run it. It builds and signs off release 1.1 at
# commit a062f62, where the Makefile includes it.

ECO_NAME := channel_enable
ECO_DIR := eco/$(ECO_NAME)
ECO_BUILD := build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src

.PHONY: eco-src

# Copy the released RTL and testbench and apply the patches; the copy is made afresh whenever a
# source or a patch changes
$(ECO_SRC)/stamp: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/cells/*.v $(ECO_DIR)/*.patch))

$(ECO_SRC)/done: $(ECO_SRC)/stamp
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(sort $(wildcard $(ECO_DIR)/*.patch)); do \
		echo "eco-src: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/done

# The disabled SRAMs' enable pins and contents, which the ports cannot show, probed in the patched
# RTL; the probe must also fail on the release 1.0 RTL, where the register does not exist
.PHONY: eco-probe
eco-probe: eco-src
	$(PYTHON) $(ECO_DIR)/probe/run_probe.py
	$(PYTHON) $(ECO_DIR)/probe/run_probe.py --rtl rtl --expect-fail

# The patched RTL synthesised afresh: the netlist that the ECO's equivalence proof compares with
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv $(ECO_SRC)/rtl/top/*.sv))

$(ECO_BUILD)/1_synth.stamp: $(ECO_SRC)/done $(IF)/1_synth.v FORCE
	@$(STAMP) $@ $(ECO_RTL) $(IF)/1_synth.v $(SYNTH_FILES) $(LIB)/dont_use.txt $(LIB_SLOW) ABC_DELAY_PS=$(ABC_DELAY_PS)

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.stamp
	DESIGN=dbbc_bank OUT_DIR=$(ECO_BUILD) LIB_DIR=$(LIB) FLOW_DIR=flow LIB_SLOW=$(LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
	ABC_DELAY_PS=$(ABC_DELAY_PS) BLACKBOX_NETLISTS=$(IF)/1_synth.v RTL_FILES="$(ECO_RTL)" \
	yosys -q -l $(ECO_BUILD)/synth.log -c flow/synth/synth.tcl
	mv $(ECO_BUILD)/synth.v $@
	$(PYTHON) flow/lib/audit_cells.py $@ --removed $(LIB)/removed_cells.txt

# New cells, their connections, placement in free sites, scan and the incremental route, on the
# release 1.0 top after its routed ECO stage
ECO_FLOW := flow/eco/$(ECO_NAME)

$(ECO_BUILD)/8_2_route.stamp: $(BANK)/7_eco.odb $(BANK)/scan_chains.txt FORCE
	@$(STAMP) $@ $(BANK)/7_eco.odb $(BANK)/scan_chains.txt $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) \
	flow/dbbc_bank/setup.tcl $(ECO_FLOW)/setup.tcl $(ECO_FLOW)/edit.tcl

$(ECO_BUILD)/8_2_route.odb: $(ECO_BUILD)/8_2_route.stamp
	$(OPENROAD) -log $(ECO_BUILD)/edit.log $(ECO_FLOW)/edit.tcl

# Timing of the routed ECO on extracted wires, repaired by ECO where it misses
$(ECO_BUILD)/8_final.stamp: $(ECO_BUILD)/8_2_route.odb FORCE
	@$(STAMP) $@ $< $(BANK)/7_eco.odb $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) flow/lib/parasitics.tcl flow/lib/extract.tcl \
	flow/checks/scale_spef.py flow/dbbc_bank/setup.tcl $(ECO_FLOW)/setup.tcl $(ECO_FLOW)/final.tcl $(BANK_SDC)

$(ECO_BUILD)/8_final.odb: $(ECO_BUILD)/8_final.stamp
	$(OPENROAD) -log $(ECO_BUILD)/final.log $(ECO_FLOW)/final.tcl

# Layout with the partition's release GDS merged
$(ECO_BUILD)/8_final.gds: $(ECO_BUILD)/8_final.odb flow/lib/stream_gds.py $(IF)/6_final.gds
	$(PYTHON_EXE) flow/lib/stream_gds.py $(ECO_BUILD)/8_final.def $@ --lef $(CELL_LEFS) $(BANK)/dbbc_if.lef \
		--gds $(BANK_GDS_IN) $(IF)/6_final.gds --map $(KLAYOUT_PLATFORM)/sg13g2.map

$(ECO_BUILD)/final.png: $(ECO_BUILD)/8_final.odb
	$(PYTHON_EXE) flow/lib/picture.py $(ECO_BUILD)/8_final.def $@ --lef $(CELL_LEFS) $(BANK)/dbbc_if.lef

$(ECO_BUILD)/eco_area.png: $(ECO_BUILD)/8_final.odb $(ECO_FLOW)/picture.py
	$(PYTHON_EXE) $(ECO_FLOW)/picture.py $(ECO_BUILD)/8_final.def $@ --width 1200 --lef $(CELL_LEFS) $(BANK)/dbbc_if.lef

.PHONY: eco-synth eco-route eco-final eco-gds eco-picture eco

eco-synth: $(ECO_BUILD)/1_synth.v
eco-route: $(ECO_BUILD)/8_2_route.odb
eco-final: $(ECO_BUILD)/8_final.odb
eco-gds: $(ECO_BUILD)/8_final.gds
eco-picture: $(ECO_BUILD)/final.png $(ECO_BUILD)/eco_area.png
eco: eco-synth eco-gds eco-picture

# Views for chip integration from the ECO's final database, written by the release's view
# script in a folder of their own, where the ECO's layout stands under the name it reads
ECO_VIEWS := $(ECO_BUILD)/views

$(ECO_VIEWS)/abstract.stamp: $(ECO_BUILD)/8_final.odb $(BANK)/dbbc_if.lef FORCE
	@$(STAMP) $@ $< $(BANK)/dbbc_if.lef $(BANK_VIEWS) $(FLOW_LIB) flow/dbbc_bank/setup.tcl flow/lib/parasitics.tcl \
	flow/dbbc_bank/abstract.tcl flow/checks/scale_spef.py flow/lib/antenna_lef.py flow/lib/clip_abstract.py $(BANK_SDC)

$(ECO_VIEWS)/dbbc_bank_slow.lib $(ECO_VIEWS)/dbbc_bank_slow.spef $(ECO_VIEWS)/dbbc_bank.lef &: $(ECO_VIEWS)/abstract.stamp
	ln -sfn $(abspath $(ECO_BUILD)/8_final.odb) $(ECO_VIEWS)/7_eco.odb
	ln -sfn $(abspath $(BANK)/dbbc_if.lef) $(ECO_VIEWS)/dbbc_if.lef
	BANK_VIEWS_DIR=$(ECO_VIEWS) CORNER=slow $(OPENROAD) -log $(ECO_VIEWS)/abstract_slow.log flow/dbbc_bank/abstract.tcl
	$(PYTHON) flow/lib/antenna_lef.py --def $(ECO_BUILD)/8_final.def --cell-lef $(CELL_LEFS) $(BANK)/dbbc_if.lef \
		--abstract $(ECO_VIEWS)/dbbc_bank_raw.lef --out $(ECO_VIEWS)/dbbc_bank_antenna.lef
	$(PYTHON) flow/lib/clip_abstract.py $(ECO_VIEWS)/dbbc_bank_antenna.lef $(ECO_VIEWS)/dbbc_bank.lef

$(ECO_VIEWS)/dbbc_bank_fast.lib $(ECO_VIEWS)/dbbc_bank_fast.spef &: $(ECO_VIEWS)/abstract.stamp | $(ECO_VIEWS)/dbbc_bank_slow.lib
	BANK_VIEWS_DIR=$(ECO_VIEWS) CORNER=fast $(OPENROAD) -log $(ECO_VIEWS)/abstract_fast.log flow/dbbc_bank/abstract.tcl

$(ECO_VIEWS)/dbbc_bank_typ.lib $(ECO_VIEWS)/dbbc_bank_typ.spef &: $(ECO_VIEWS)/abstract.stamp | $(ECO_VIEWS)/dbbc_bank_fast.lib
	BANK_VIEWS_DIR=$(ECO_VIEWS) CORNER=typ $(OPENROAD) -log $(ECO_VIEWS)/abstract_typ.log flow/dbbc_bank/abstract.tcl

.PHONY: eco-views
eco-views: $(ECO_VIEWS)/dbbc_bank.lef $(foreach corner,slow fast typ,$(ECO_VIEWS)/dbbc_bank_$(corner).lib $(ECO_VIEWS)/dbbc_bank_$(corner).spef)

# Sign-off of the ECO top and the project's own checks on it, as on the release top
SIGNOFF_ECO := build/signoff_full_eco1
ECO_FINAL := $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/8_final.odb $(ECO_BUILD)/8_final.gds $(ECO_SRC)/done
ECO_SIGNED := $(SIGNOFF_ECO)/layout/final.v $(SIGNOFF_ECO)/layout/final.def $(SIGNOFF_ECO)/layout/final.odb
ECO_CHAINS := $(ECO_BUILD)/scan_chains.txt
ECO_RUN := R18

ECO_STEPS := eco-probe signoff-eco eco-flat-timing eco-clock-targets eco-audit eco-scan-sim eco-xprop eco-outline
.PHONY: $(ECO_STEPS)

signoff: $(ECO_FINAL)

signoff-eco: $(ECO_FINAL)
	@mkdir -p $(CHECKS)
	signoff run signoff/dbbc_bank_eco1.toml --out $(SIGNOFF_ECO) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_eco.log; \
	status=$${PIPESTATUS[0]}; verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(CHECKS)/signoff_eco.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "SIGNOFF PASS" ]; then echo "signoff-eco: PASS"; \
	else echo "signoff-eco: FAIL ($${verdict:-no verdict}, exit $$status)"; exit 1; fi

eco-flat-timing: $(IF_SIGNED) $(ECO_SIGNED)
	@mkdir -p $(CHECKS)/eco_flat_timing; \
	failed=""; \
	for liberty in $(FLAT_LIBERTIES); do \
		for mode in $(FLAT_MODES); do \
			for corner in $(FLAT_CORNERS); do \
				run=$${liberty}_$${mode}_$${corner}; \
				MODE=$$mode CORNER=$$corner LIBERTY=$$liberty IF_OUT=$(SIGNOFF_IF) BANK_OUT=$(SIGNOFF_ECO) \
					REPORT_DIR=$(CHECKS)/eco_flat_timing/$$liberty \
					$(STA) flow/checks/flat_timing.tcl 2>&1 | tee $(CHECKS)/eco_flat_timing/$$run.log; \
				[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$liberty/$$mode/$$corner"; \
			done; \
		done; \
	done; \
	for liberty in $(FLAT_LIBERTIES); do \
		echo "eco-flat-timing: with the $$liberty Liberty"; \
		grep -h 'WNS' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/eco_flat_timing/$${liberty}_$(mode)_$(corner).log)) \
			| sed 's/^flat_timing:/eco-flat-timing:  /'; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-flat-timing: FAIL ($${failed# })"; exit 1; fi; \
	echo "eco-flat-timing: PASS"

eco-clock-targets: $(IF_SIGNED) $(ECO_SIGNED)
	@mkdir -p $(CHECKS)/eco_clock_targets
	IF_OUT=$(SIGNOFF_IF) BANK_OUT=$(SIGNOFF_ECO) REPORT_DIR=$(CHECKS)/eco_clock_targets \
		$(STA) flow/checks/clock_targets.tcl 2>&1 | tee $(CHECKS)/eco_clock_targets/clock_targets.log; \
	exit $${PIPESTATUS[0]}

ECO_AUDIT_STAGES := $(BANK_AUDIT_STAGES) functional_eco=$(ECO_BUILD)/8_1_edit.odb \
	functional_eco=$(ECO_BUILD)/8_2_route.odb functional_eco=$(ECO_BUILD)/8_final.odb

eco-audit: cell-list $(ECO_SIGNED)
	$(PYTHON) flow/checks/audit_stages.py --design dbbc_bank $(AUDIT_FLAGS) --clock smp_clk --clock lnk_clk \
		--partition dbbc_if --netlist $(SIGNOFF_ECO)/layout/final.v --def $(SIGNOFF_ECO)/layout/final.def \
		$(addprefix --stage ,$(ECO_AUDIT_STAGES)) --work $(AUDIT)/dbbc_bank_eco1 --report $(AUDIT)/dbbc_bank_eco1.rpt

# The ECO's chain file is written with its first stage, ahead of its final database
eco-scan-sim: $(IF_SIGNED) $(ECO_SIGNED) $(IF_CHAINS) $(ECO_CHAINS)
	@if [ $(ECO_CHAINS) -nt $(ECO_BUILD)/8_final.odb ]; then echo "eco-scan-sim: FAIL: $(ECO_CHAINS) is newer than $(ECO_BUILD)/8_final.odb"; exit 1; fi
	$(PYTHON) tests/scan/run_scan_shift.py $(SIGNOFF_ECO)/layout/final.v $(ECO_CHAINS) \
		--block $(SIGNOFF_IF)/layout/final.v $(IF_CHAINS) --work $(CHECKS)/scan_eco --threads $(THREADS)

eco-xprop: $(IF_SIGNED) $(ECO_SIGNED)
	$(PYTHON) tests/xprop/run_xprop.py --netlist $(SIGNOFF_ECO)/layout/final.v $(SIGNOFF_IF)/layout/final.v \
		--build $(CHECKS)/eco_xprop_final

eco-outline: $(IF)/6_final.gds $(IF)/dbbc_if.lef $(ECO_BUILD)/8_final.gds $(ECO_VIEWS)/dbbc_bank.lef $(BANK)/dbbc_if.lef
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) flow/checks/outline_check.py --layer-names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		--level dbbc_if $(IF)/6_final.def $(IF)/6_final.gds $(IF)/dbbc_if.lef \
		--level dbbc_bank $(ECO_BUILD)/8_final.def $(ECO_BUILD)/8_final.gds $(ECO_VIEWS)/dbbc_bank.lef $(BANK)/dbbc_if.lef \
		2>&1 | tee $(CHECKS)/eco_outline.log; \
	exit $${PIPESTATUS[0]}

# Worst paths into and through the ECO's cells, on the ECO top's sign-off run
.PHONY: eco-paths
eco-paths: $(ECO_SIGNED)
	@mkdir -p $(CHECKS)
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
		ECO_OUT=$(SIGNOFF_ECO) CORNER=$$corner $(OPENROAD) -log $(CHECKS)/eco_paths_$$corner.log $(ECO_FLOW)/paths.tcl || exit 1; \
	done
