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
OPENROAD := openroad -exit -no_init -threads $(THREADS)
LIB := build/lib
IF := build/dbbc_if
BANK := build/dbbc_bank

FLOW_LIB := flow/lib/flow.tcl $(LIB)/dont_use.txt
IF_RTL := $(sort $(wildcard rtl/common/*.sv rtl/if/*.sv))
BANK_RTL := $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
SYNTH_FILES := $(sort $(wildcard flow/synth/*))
IF_SDC := $(wildcard flow/constraints/dbbc_if_*.sdc)
BANK_SDC := $(wildcard flow/constraints/dbbc_bank_*.sdc)

.PHONY: all cell-list test \
	if-synth if-floorplan if-pdn if-place if-cts if-eco if-abstract if-latency if-picture if-check if-early dbbc_if \
	bank-synth bank-floorplan bank-pdn bank-place bank-cts bank-balance bank-route bank-eco bank-gds bank-picture bank-final-picture bank-check bank-early dbbc_bank \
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

# Stages of each level

include flow/dbbc_if/rules.mk
include flow/dbbc_bank/rules.mk
include flow/signoff.mk

# Hand-off views of both levels: the levels' targets and bank-views build them, and this target
# copies them as they are into one folder per level. The top also hands over its functional constraints as the routed
# database wrote them, with each port budget referred to a named register clock pin, for tools
# without the sign-off SDC helpers.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typ
IF_HANDOFF := $(IF)/6_final.gds $(IF)/6_final.v $(IF)/dbbc_if.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(IF)/dbbc_if_$(corner).lib $(IF)/abstract_$(corner).spef) \
	$(foreach mode,func shift common,flow/constraints/dbbc_if_$(mode).sdc)
BANK_HANDOFF := $(BANK)/7_eco.gds $(BANK)/7_eco.v $(BANK)/dbbc_bank.lef $(BANK)/6_final.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(BANK)/dbbc_bank_$(corner).lib $(BANK)/dbbc_bank_$(corner).spef) \
	$(foreach mode,func shift common,flow/constraints/dbbc_bank_$(mode).sdc)

.PHONY: handoff

handoff: dbbc_if bank-gds bank-views
	@missing=0; \
	for file in $(IF_HANDOFF) $(BANK_HANDOFF); do \
		if [ ! -s $$file ]; then echo "handoff: missing $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "handoff: FAIL: build the missing views first (make dbbc_if dbbc_bank bank-views)"; exit 1; fi
	rm -rf $(HANDOFF)/dbbc_if $(HANDOFF)/dbbc_bank
	mkdir -p $(HANDOFF)/dbbc_if $(HANDOFF)/dbbc_bank
	cp $(IF)/6_final.gds $(HANDOFF)/dbbc_if/dbbc_if.gds
	cp $(IF)/6_final.v $(HANDOFF)/dbbc_if/dbbc_if.v
	for corner in $(HANDOFF_CORNERS); do cp $(IF)/abstract_$$corner.spef $(HANDOFF)/dbbc_if/dbbc_if_$$corner.spef; done
	cp $(filter %.lef %.lib flow/%,$(IF_HANDOFF)) $(HANDOFF)/dbbc_if/
	cp $(BANK)/7_eco.gds $(HANDOFF)/dbbc_bank/dbbc_bank.gds
	cp $(BANK)/7_eco.v $(HANDOFF)/dbbc_bank/dbbc_bank.v
	cp $(BANK)/6_final.sdc $(HANDOFF)/dbbc_bank/dbbc_bank_func_routed.sdc
	cp $(filter %.lef %.lib %.spef flow/%,$(BANK_HANDOFF)) $(HANDOFF)/dbbc_bank/
	@echo "handoff: views of dbbc_if and dbbc_bank in $(HANDOFF)"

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

.PHONY: ci ci-unit ci-sign-if ci-sign-bank ci-early-if ci-early-bank ci-xprop

ci: ci-unit ci-sign-if ci-sign-bank ci-xprop ci-place ci-early-if ci-early-bank
	@echo "ci: 7 passed, 0 failed"

# The mutation check of the partition runs first and alone: its equivalence proofs have a time
# limit, and a loaded machine leaves more of them undecided
ci-sign-bank ci-xprop ci-place ci-early-if ci-early-bank: | ci-sign-if

ci-unit: cell-list
	$(PYTHON) -m pytest -q tests/test_model.py tests/test_cell_list.py tests/unit

ci-sign-if:
	signoff run signoff/dbbc_if.toml --only lock,design,bench,coverage,mutants --out $(CI)/signoff_dbbc_if

ci-sign-bank:
	signoff run signoff/dbbc_bank.toml --only lock,design,bench,coverage,mutants --out $(CI)/signoff_dbbc_bank

ci-xprop:
	$(PYTHON) tests/xprop/run_xprop.py --build $(CI)/xprop

ci-early-if: $(IF)/4_place.odb
	signoff run signoff/dbbc_if.toml --early $(IF)/4_place.odb --out $(CI)/early_dbbc_if

ci-early-bank: $(BANK)/1_synth.v
	signoff run signoff/dbbc_bank.toml --early $(BANK)/1_synth.v --out $(CI)/early_dbbc_bank
