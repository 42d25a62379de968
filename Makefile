# Cattolica-DBBC implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:

PYTHON ?= python3
THREADS ?= 4
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ABC_DELAY_PS ?= 7000

PYTHON_EXE ?= python3
CELL_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
STAMP := $(PYTHON) flow/lib/stamp.py
# The flow's stages run at a pinned thread count, because placement and routing repeat exactly
# only at the count that built release 1.0. THREADS sets only the checks.
FLOW_THREADS := 8
OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
LIB := build/lib
IF := build/dbbc_if
BANK := build/dbbc_bank

FLOW_LIB := flow/lib/flow.tcl $(LIB)/dont_use.txt
IF_RTL := $(sort $(wildcard rtl/common/*.sv rtl/if/*.sv))

# The top is built from a copy of the released RTL and testbench with the patches of release 1.1
# (channel enable) and release 1.2 (repairs of the top) applied in that order. The released
# files stay as they are; the patches add no file, so the copy's names follow the released ones.
SRC := build/src
SRC_PATCHES := eco/channel_enable/rtl.patch eco/channel_enable/tb.patch eco/top_repairs/rtl.patch \
	$(wildcard eco/top_repairs/tb.patch) eco/top_repairs/tb_reset.patch
BANK_RTL := $(patsubst rtl/%,$(SRC)/rtl/%,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
SYNTH_FILES := $(sort $(wildcard flow/synth/*))
IF_SDC := $(wildcard flow/constraints/dbbc_if_*.sdc)
BANK_SDC := $(wildcard flow/constraints/dbbc_bank_*.sdc)

.PHONY: all cell-list test src port-timing \
	if-synth if-floorplan if-pdn if-place if-cts if-eco if-abstract if-latency if-picture if-check if-early dbbc_if \
	bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-balance bank-route bank-clock bank-eco bank-gds bank-picture bank-final-picture bank-check bank-early dbbc_bank \
	ci-place clean-if clean-bank FORCE

all: dbbc_if dbbc_bank

# Approved cells

cell-list: $(LIB)/dont_use.txt

$(LIB)/cell_list.stamp: FORCE
	@$(STAMP) $@ flow/lib/cell_list.py $(LIB_SLOW)

$(LIB)/dont_use.txt: $(LIB)/cell_list.stamp
	$(PYTHON) flow/lib/cell_list.py $(LIB_SLOW) --out $(LIB)

test: cell-list
	$(PYTHON) -m pytest -q tests/test_cell_list.py

# Patched copy, made afresh whenever a released file or a patch changes
$(SRC)/stamp: FORCE
	@$(STAMP) $@ $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/cells/*.v)) $(SRC_PATCHES)

$(SRC)/done: $(SRC)/stamp
	rm -rf $(SRC)/rtl $(SRC)/tb
	mkdir -p $(SRC)
	cp -r rtl tb $(SRC)/
	for patch in $(SRC_PATCHES); do \
		echo "src: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -d $(SRC) < $$patch || exit 1; \
	done
	touch $@

src: $(SRC)/done

# Cycle counts at the ports for the documents, at every allowed TUNERS
port-timing: $(SRC)/done
	$(PYTHON) tests/port_timing/run_port_timing.py --rtl $(SRC)/rtl --work build/port_timing --jobs $(THREADS)

# Stages of each level

include flow/dbbc_if/rules.mk
include flow/dbbc_bank/rules.mk
include flow/signoff.mk

# Hand-off package: each level's views, copied from the build as the levels' targets and
# bank-views leave them, with constraints written for each mode and a manifest
HANDOFF := build/handoff
HANDOFF_CHECK := $(HANDOFF)_check
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
KLAYOUT_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Names of the sign-off runs in the run table; renew them with each whole run
IF_RUN := R26
BANK_RUN := R27

TOP_GDS := $(BANK)/7_eco.gds
TOP_NETLIST := $(BANK)/7_eco.v
TOP_VIEWS := $(BANK)
TOP_SIGNOFF := $(SIGNOFF_BANK)
TOP_RUN := $(BANK_RUN)

IF_HANDOFF := $(IF)/6_final.gds $(IF)/6_final.v $(IF)/dbbc_if.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(IF)/dbbc_if_$(corner).lib $(IF)/abstract_$(corner)_scaled.spef)
BANK_HANDOFF := $(TOP_GDS) $(TOP_NETLIST) $(TOP_VIEWS)/dbbc_bank.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/dbbc_bank_$(corner).lib $(TOP_VIEWS)/dbbc_bank_$(corner)_scaled.spef)

.PHONY: handoff handoff-check handoff-check-faults handoff-doc

# Each corner's SPEF is the one its Liberty view was written from: the nominal extraction with
# the capacitance scaled as sign-off scales it (1.12 slow, 0.88 fast)
handoff: dbbc_if dbbc_bank bank-views
	@missing=0; \
	for file in $(IF_HANDOFF) $(BANK_HANDOFF); do \
		if [ ! -s $$file ]; then echo "handoff: missing or empty $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL: build the missing views first (make dbbc_if dbbc_bank bank-views)"; exit 1; fi
	rm -rf $(HANDOFF)/dbbc_if $(HANDOFF)/dbbc_bank $(HANDOFF)/MANIFEST $(HANDOFF)/manifest.json $(HANDOFF)/SHA256SUMS
	mkdir -p $(HANDOFF)/dbbc_if $(HANDOFF)/dbbc_bank
	cp $(IF)/6_final.gds $(HANDOFF)/dbbc_if/dbbc_if.gds
	cp $(IF)/6_final.v $(HANDOFF)/dbbc_if/dbbc_if.v
	cp $(IF)/dbbc_if.lef $(HANDOFF)/dbbc_if/dbbc_if.lef
	cp $(TOP_GDS) $(HANDOFF)/dbbc_bank/dbbc_bank.gds
	cp $(TOP_NETLIST) $(HANDOFF)/dbbc_bank/dbbc_bank.v
	cp $(TOP_VIEWS)/dbbc_bank.lef $(HANDOFF)/dbbc_bank/dbbc_bank.lef
	for corner in $(HANDOFF_CORNERS); do \
		cp $(IF)/dbbc_if_$$corner.lib $(HANDOFF)/dbbc_if/ && \
		cp $(IF)/abstract_$${corner}_scaled.spef $(HANDOFF)/dbbc_if/dbbc_if_$$corner.spef && \
		cp $(TOP_VIEWS)/dbbc_bank_$$corner.lib $(HANDOFF)/dbbc_bank/ && \
		cp $(TOP_VIEWS)/dbbc_bank_$${corner}_scaled.spef $(HANDOFF)/dbbc_bank/dbbc_bank_$$corner.spef || exit 1; \
	done
	for level in dbbc_if dbbc_bank; do \
		for mode in $(HANDOFF_MODES); do \
			LEVEL=$$level MODE=$$mode PACKAGE=$(HANDOFF) $(STA) flow/checks/handoff_sdc.tcl || exit 1; \
		done; \
	done
	$(PYTHON) flow/checks/manifest.py write $(HANDOFF) $(if $(HANDOFF_UNSIGNED),--unsigned) \
		--run dbbc_if $(SIGNOFF_IF) $(IF_RUN) --run dbbc_bank $(TOP_SIGNOFF) $(TOP_RUN)
	@echo "handoff: views of dbbc_if and dbbc_bank in $(HANDOFF)"

# Read the package back as a chip integrator would: checksums, LEF against GDS in KLayout, and
# timing in OpenSTA against the sign-off runs. The cell Liberty is first the one that sign-off
# read, for a like comparison, then the kit's own, whose figures are recorded but not compared.
handoff-check: handoff
	@rm -rf $(HANDOFF_CHECK); mkdir -p $(HANDOFF_CHECK); \
	printf 'level\tmode\tcorner\tliberty\tcheck\tslack_ns\tsignoff_ns\tdifference_ps\tverdict\tendpoint\n' > $(HANDOFF_CHECK)/timing.tsv; \
	failed=""; \
	$(PYTHON) flow/checks/manifest.py check $(HANDOFF) 2>&1 | tee $(HANDOFF_CHECK)/manifest.log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed manifest"; \
	for level in dbbc_if dbbc_bank; do \
		$(PYTHON_EXE) flow/checks/readback_layout.py $(HANDOFF)/$$level/$$level.lef $(HANDOFF)/$$level/$$level.gds \
			--tech-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --map $(KLAYOUT_MAP) 2>&1 | tee $(HANDOFF_CHECK)/layout_$$level.log; \
		[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed layout/$$level"; \
	done; \
	for liberty in signoff kit; do \
		for level in dbbc_if dbbc_bank; do \
			run=$$([ $$level = dbbc_if ] && echo $(SIGNOFF_IF) || echo $(TOP_SIGNOFF)); \
			for mode in $(HANDOFF_MODES); do \
				for corner in slow fast; do \
					[ $$liberty = kit ] && [ $$mode != func ] && continue; \
					LEVEL=$$level MODE=$$mode CORNER=$$corner LIBERTY=$$liberty PACKAGE=$(HANDOFF) SIGNOFF_OUT=$$run \
						RESULT=$(HANDOFF_CHECK)/timing.tsv $(STA) flow/checks/readback_timing.tcl 2>&1 \
						| tee $(HANDOFF_CHECK)/timing_$${level}_$${mode}_$${corner}_$$liberty.log; \
					[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed timing/$$level/$$mode/$$corner/$$liberty"; \
				done; \
			done; \
		done; \
	done; \
	grep -h '^readback_layout: PASS\|^readback_layout: FAIL [a-z_]*:' $(HANDOFF_CHECK)/layout_*.log | sed 's/^/handoff-check:   /'; \
	cut -f1-9 $(HANDOFF_CHECK)/timing.tsv | column -t -s "$$(printf '\t')" | sed 's/^/handoff-check:   /'; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL ($${failed# })"; exit 1; fi; \
	echo "handoff-check: PASS"

# Feed both read-backs a fault on the partition's real views: a clock period of 9 ns in the SDC,
# and a LEF with its first pin one track east. The target passes only when both fail.
HANDOFF_FAULTS := $(HANDOFF_CHECK)/faults

handoff-check-faults:
	@rm -rf $(HANDOFF_FAULTS); mkdir -p $(HANDOFF_FAULTS)/dbbc_if
	for file in $(HANDOFF)/dbbc_if/*; do ln -s $$(realpath $$file) $(HANDOFF_FAULTS)/dbbc_if/; done
	rm $(HANDOFF_FAULTS)/dbbc_if/dbbc_if_func.sdc $(HANDOFF_FAULTS)/dbbc_if/dbbc_if.lef
	sed 's/-period 8.333000 /-period 9.000000 /' $(HANDOFF)/dbbc_if/dbbc_if_func.sdc > $(HANDOFF_FAULTS)/dbbc_if/dbbc_if_func.sdc
	awk '/^ *RECT/ && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } { print }' $(HANDOFF)/dbbc_if/dbbc_if.lef > $(HANDOFF_FAULTS)/dbbc_if/dbbc_if.lef
	@if cmp -s $(HANDOFF)/dbbc_if/dbbc_if_func.sdc $(HANDOFF_FAULTS)/dbbc_if/dbbc_if_func.sdc; then \
		echo "handoff-check-faults: FAIL: the period was not changed"; exit 1; fi; \
	if LEVEL=dbbc_if MODE=func CORNER=slow LIBERTY=signoff PACKAGE=$(HANDOFF_FAULTS) SIGNOFF_OUT=$(SIGNOFF_IF) \
		$(STA) flow/checks/readback_timing.tcl 2>&1 | tee $(HANDOFF_FAULTS)/timing.log; [ $${PIPESTATUS[0]} -eq 0 ]; then \
		echo "handoff-check-faults: FAIL: the timing read-back passed a 9 ns period"; exit 1; fi; \
	if $(PYTHON_EXE) flow/checks/readback_layout.py $(HANDOFF_FAULTS)/dbbc_if/dbbc_if.lef $(HANDOFF_FAULTS)/dbbc_if/dbbc_if.gds \
		--tech-lef $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef --map $(KLAYOUT_MAP) 2>&1 | tee $(HANDOFF_FAULTS)/layout.log; [ $${PIPESTATUS[0]} -eq 0 ]; then \
		echo "handoff-check-faults: FAIL: the layout read-back passed a moved pin"; exit 1; fi; \
	echo "handoff-check-faults: PASS: both read-backs failed on their faults"

# Integration tables from the package and the sign-off runs, included by doc/integration.rst
handoff-doc:
	$(PYTHON) flow/checks/pin_table.py $(HANDOFF)/dbbc_bank/dbbc_bank.lef doc/pins_dbbc_bank.rst
	$(PYTHON) flow/checks/integration_figures.py --run dbbc_if $(SIGNOFF_IF) $(IF_RUN) --run dbbc_bank $(TOP_SIGNOFF) $(TOP_RUN) \
		--partition-latency $(IF)/clock_latency.txt --clock-targets $(CHECKS)/clock_targets/clock_targets.log \
		--chains $(BANK_CHAINS) --partition-chains $(IF)/scan_chains.txt --out doc

# Continuous integration: synthesis and global placement of the partition

ci-place: test if-place if-check

clean-if:
	rm -rf $(IF)

clean-bank:
	rm -rf $(BANK)

FORCE:

# Test command of the README: function checks, early constraint checks, the four-state check,
# and placement of the partition with its floorplan check
CI := build/ci

.PHONY: ci ci-unit ci-sign-if ci-sign-bank ci-probe ci-tuners ci-early-if ci-early-bank ci-xprop

ci: ci-unit ci-sign-if ci-sign-bank ci-probe ci-tuners ci-xprop ci-place ci-early-if ci-early-bank
	@echo "ci: 9 passed, 0 failed"

# The mutation check of the partition runs first and alone: its equivalence proofs have a time
# limit, and a loaded machine leaves more of them undecided
ci-sign-bank ci-probe ci-tuners ci-xprop ci-place ci-early-if ci-early-bank: | ci-sign-if

ci-unit: cell-list
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_case_files.py tests/test_cell_list.py tests/unit tb/test_bench_checks.py
	$(PYTHON_EXE) tests/antenna_strict/run_bad_input.py --work $(CI)/antenna_strict

ci-sign-if:
	signoff run signoff/dbbc_if.toml --only lock,design,bench,coverage,mutants --out $(CI)/signoff_dbbc_if

ci-sign-bank: $(SRC)/done
	signoff run signoff/dbbc_bank.toml --only lock,design,bench,coverage,mutants --out $(CI)/signoff_dbbc_bank

# The disabled channels' SRAM enables and contents, which the ports cannot show; the probe must
# also fail on the release 1.0 RTL, which has no channel enable
ci-probe: $(SRC)/done
	$(PYTHON) eco/channel_enable/probe/run_probe.py
	$(PYTHON) eco/channel_enable/probe/run_probe.py --rtl rtl --expect-fail

# The top at every allowed TUNERS, which the bench at TUNERS 4 cannot show
ci-tuners: $(SRC)/done
	$(PYTHON) tests/tuners/run_tuners.py --rtl $(SRC)/rtl

ci-xprop: $(SRC)/done
	$(PYTHON) tests/xprop/run_xprop.py --rtl $(SRC)/rtl --build $(CI)/xprop

ci-early-if: $(IF)/4_place.odb
	signoff run signoff/dbbc_if.toml --early $(IF)/4_place.odb --out $(CI)/early_dbbc_if

ci-early-bank: $(BANK)/1_synth.v
	signoff run signoff/dbbc_bank.toml --early $(BANK)/1_synth.v --out $(CI)/early_dbbc_bank
