# Sign-off of both levels and the project's own checks

CHECKS := build/checks
SIGNOFF_IF := build/signoff_full_if
SIGNOFF_BANK := build/signoff_full_bank
STA := sta -no_init -no_splash -exit -threads $(THREADS)

# Extra flags of the sign-off runs: --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

# Final databases and layouts, as the sign-off configurations name them
IF_FINAL := $(IF)/6_final.odb $(IF)/6_final.gds
BANK_FINAL := $(BANK)/7_eco.odb $(BANK)/7_eco.gds

# Chains as the stitching wrote them
IF_CHAINS := $(IF)/scan_chains.txt
BANK_CHAINS := $(BANK)/scan_chains.txt

# What each level's sign-off run leaves for the own checks
IF_SIGNED := $(SIGNOFF_IF)/layout/final.v $(SIGNOFF_IF)/layout/final.def $(SIGNOFF_IF)/layout/final.odb
BANK_SIGNED := $(SIGNOFF_BANK)/layout/final.v $(SIGNOFF_BANK)/layout/final.def $(SIGNOFF_BANK)/layout/final.odb

FLAT_MODES := func shift
FLAT_CORNERS := slow_1p08V_125C fast_1p32V_m40C

SIGNOFF_STEPS := signoff-if signoff-bank clock-slew flat-timing clock-targets partition-targets \
	audit scan-sim xprop-final outline reset-sweep antenna-strict

.PHONY: signoff $(SIGNOFF_STEPS)

# Build both levels to GDS, then run each step and judge them together
signoff: all $(IF_FINAL) $(BANK_FINAL)
	@mkdir -p $(CHECKS); \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: running $$step"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
		case " $$failed " in *" $$step "*) echo "signoff:   $$step FAIL";; *) echo "signoff:   $$step PASS";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL ($${failed# })"; exit 1; fi; \
	echo "signoff: PASS"

# Whole sign-off runs; only SIGNOFF PASS signs a level off
signoff-if: $(IF_FINAL)
	@mkdir -p $(CHECKS)
	signoff run signoff/dbbc_if.toml --out $(SIGNOFF_IF) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_if.log; \
	status=$${PIPESTATUS[0]}; verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(CHECKS)/signoff_if.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "SIGNOFF PASS" ]; then echo "signoff-if: PASS"; \
	else echo "signoff-if: FAIL ($${verdict:-no verdict}, exit $$status)"; exit 1; fi

signoff-bank: $(BANK_FINAL)
	@mkdir -p $(CHECKS)
	signoff run signoff/dbbc_bank.toml --out $(SIGNOFF_BANK) $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECKS)/signoff_bank.log; \
	status=$${PIPESTATUS[0]}; verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(CHECKS)/signoff_bank.log | tail -1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "SIGNOFF PASS" ]; then echo "signoff-bank: PASS"; \
	else echo "signoff-bank: FAIL ($${verdict:-no verdict}, exit $$status)"; exit 1; fi

# A clock-path slew limit in an SDC would need its own measurement on the final layout. None of
# the SDCs sets one, so none is measured; this step fails as soon as one appears.
CLOCK_SLEW_SDC := $(wildcard flow/constraints/*.sdc)

clock-slew:
	@sdc="$(CLOCK_SLEW_SDC)"; \
	if [ -z "$$sdc" ]; then echo "clock-slew: FAIL: no SDC under flow/constraints"; exit 1; fi; \
	if grep -n 'set_max_transition.*-clock_path' $$sdc; then \
		echo "clock-slew: FAIL: an SDC limits clock-path slew, and no check measures it"; exit 1; fi; \
	echo "clock-slew: PASS: no SDC limits clock-path slew (set_max_transition -clock_path), so no clock-slew measurement is needed"

# Setup and hold of the flat design, one session for each mode, corner and Liberty: the cell
# Liberty that sign-off reads (the flow platform's) and the kit's newer one, which the flow's
# stages read and whose pin capacitance ranges make it the slower of the two
FLAT_LIBERTIES := signoff kit

flat-timing: $(IF_SIGNED) $(BANK_SIGNED)
	@mkdir -p $(CHECKS)/flat_timing; \
	failed=""; \
	for liberty in $(FLAT_LIBERTIES); do \
		for mode in $(FLAT_MODES); do \
			for corner in $(FLAT_CORNERS); do \
				run=$${liberty}_$${mode}_$${corner}; \
				MODE=$$mode CORNER=$$corner LIBERTY=$$liberty IF_OUT=$(SIGNOFF_IF) BANK_OUT=$(SIGNOFF_BANK) \
					REPORT_DIR=$(CHECKS)/flat_timing/$$liberty \
					$(STA) flow/checks/flat_timing.tcl 2>&1 | tee $(CHECKS)/flat_timing/$$run.log; \
				[ $${PIPESTATUS[0]} -eq 0 ] || failed="$$failed $$liberty/$$mode/$$corner"; \
			done; \
		done; \
	done; \
	for liberty in $(FLAT_LIBERTIES); do \
		echo "flat-timing: with the $$liberty Liberty"; \
		grep -h 'WNS' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_timing/$${liberty}_$(mode)_$(corner).log)) \
			| sed 's/^flat_timing:/flat-timing:  /'; \
	done; \
	if [ -n "$$failed" ]; then echo "flat-timing: FAIL ($${failed# })"; exit 1; fi; \
	echo "flat-timing: PASS"

# Sample clock insertion delay and skew to every flop and SRAM clock pin, slow corner
clock-targets: $(IF_SIGNED) $(BANK_SIGNED)
	@mkdir -p $(CHECKS)/clock_targets
	IF_OUT=$(SIGNOFF_IF) BANK_OUT=$(SIGNOFF_BANK) REPORT_DIR=$(CHECKS)/clock_targets \
		$(STA) flow/checks/clock_targets.tcl 2>&1 | tee $(CHECKS)/clock_targets/clock_targets.log; \
	exit $${PIPESTATUS[0]}

# Partition utilization at the floorplan and final, channels between partitions
partition-targets: $(IF_SIGNED) $(BANK_SIGNED)
	@mkdir -p $(CHECKS)
	IF_FLOORPLAN_DB=$(IF)/2_floorplan.odb IF_DB=$(SIGNOFF_IF)/layout/final.odb BANK_DB=$(SIGNOFF_BANK)/layout/final.odb \
		$(OPENROAD) -no_splash -log $(CHECKS)/partition_targets.log flow/checks/partition_targets.tcl

# Removed cells in each level's final netlist and DEF, grouped by the stage that inserted each
# cell. The stage databases are read, not made: a prerequisite on them would let make rebuild
# a level here, so the script fails on a missing one instead.
AUDIT := $(CHECKS)/audit
IF_AUDIT_STAGES := synth=$(IF)/1_synth.v floorplan=$(IF)/2_floorplan.odb pdn=$(IF)/3_pdn.odb \
	place=$(IF)/4_place.odb cts=$(IF)/5_cts.odb route=$(IF)/6_route.odb clock_repair=$(IF)/6_final.odb
BANK_AUDIT_STAGES := synth=$(BANK)/1_synth.v floorplan=$(BANK)/2_floorplan.odb pdn=$(BANK)/3_pdn.odb \
	place=$(BANK)/4_place.odb cts=$(BANK)/5_cts.odb balance=$(BANK)/5_balance.odb route=$(BANK)/6_final.odb \
	clock_eco=$(BANK)/6_clock.odb eco=$(BANK)/7_eco.odb
AUDIT_FLAGS = --liberty $(LIB_SLOW) --removed $(LIB)/removed_cells.txt --threads $(THREADS)

audit: cell-list $(IF_SIGNED) $(BANK_SIGNED)
	@failed=""; \
	$(PYTHON) flow/checks/audit_stages.py --design dbbc_if $(AUDIT_FLAGS) --clock smp_clk \
		--netlist $(SIGNOFF_IF)/layout/final.v --def $(SIGNOFF_IF)/layout/final.def \
		$(addprefix --stage ,$(IF_AUDIT_STAGES)) --work $(AUDIT)/dbbc_if --report $(AUDIT)/dbbc_if.rpt \
		|| failed="$$failed dbbc_if"; \
	$(PYTHON) flow/checks/audit_stages.py --design dbbc_bank $(AUDIT_FLAGS) --clock smp_clk --clock lnk_clk \
		--partition dbbc_if --netlist $(SIGNOFF_BANK)/layout/final.v --def $(SIGNOFF_BANK)/layout/final.def \
		$(addprefix --stage ,$(BANK_AUDIT_STAGES)) --work $(AUDIT)/dbbc_bank --report $(AUDIT)/dbbc_bank.rpt \
		|| failed="$$failed dbbc_bank"; \
	if [ -n "$$failed" ]; then echo "audit: FAIL ($${failed# }), reports in $(AUDIT)"; exit 1; fi; \
	echo "audit: PASS, reports in $(AUDIT)"

# Shift through every chain of the partition alone and of the top with its partitions. A chain
# file is rewritten at each placement, so one newer than its level's final database describes
# another stitching and is refused.
scan-sim: $(IF_SIGNED) $(BANK_SIGNED) $(IF_CHAINS) $(BANK_CHAINS)
	@for pair in "$(IF_CHAINS) $(firstword $(IF_FINAL))" "$(BANK_CHAINS) $(firstword $(BANK_FINAL))"; do \
		set -- $$pair; \
		if [ -n "$$2" ] && [ "$$1" -nt "$$2" ]; then echo "scan-sim: FAIL: $$1 is newer than $$2"; exit 1; fi; \
	done
	$(PYTHON) tests/scan/run_scan_shift.py $(SIGNOFF_IF)/layout/final.v $(IF_CHAINS) \
		--work $(CHECKS)/scan_if --threads $(THREADS)
	$(PYTHON) tests/scan/run_scan_shift.py $(SIGNOFF_BANK)/layout/final.v $(BANK_CHAINS) \
		--block $(SIGNOFF_IF)/layout/final.v $(IF_CHAINS) --work $(CHECKS)/scan_bank --threads $(THREADS)

# Four-state reset check on the final netlists of both levels
xprop-final: $(IF_SIGNED) $(BANK_SIGNED)
	$(PYTHON) tests/xprop/run_xprop.py --netlist $(SIGNOFF_BANK)/layout/final.v $(SIGNOFF_IF)/layout/final.v \
		--build $(CHECKS)/xprop_final

# Every shape of both levels' layouts and abstracts inside its die box, the top's copy of the
# partition's abstract included
outline: $(IF)/6_final.gds $(IF)/dbbc_if.lef $(BANK)/7_eco.gds $(BANK)/dbbc_bank.lef $(BANK)/dbbc_if.lef
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) flow/checks/outline_check.py --layer-names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
		--level dbbc_if $(IF)/6_final.def $(IF)/6_final.gds $(IF)/dbbc_if.lef \
		--level dbbc_bank $(BANK)/7_eco.def $(BANK)/7_eco.gds $(BANK)/dbbc_bank.lef $(BANK)/dbbc_if.lef \
		2>&1 | tee $(CHECKS)/outline.log; \
	exit $${PIPESTATUS[0]}

# The configuration link's netlist on timed cells, with each reset alone swept across the other
# clock's cycle: no register of the other domain may change off an edge of its own clock
reset-sweep: $(SRC)/done
	$(PYTHON) eco/top_repairs/reset_sweep/run_sweep.py --rtl $(SRC)/rtl --work $(CHECKS)/reset_sweep --jobs $(THREADS)

# Antenna ratios of the top's layout, both levels merged, the metal and gates inside the SRAMs
# and partitions included, with a driver's or diode's diffusion counted only from the metal that
# joins it. Fails on any gate over the technology LEF's ratio of 200. Sign-off's antenna check
# and the kit's deck count a driver that only a higher metal joins, and pass such gates.
.PHONY: antenna-strict antenna-strict-test
antenna-strict: $(BANK)/7_eco.gds
	$(PYTHON) flow/checks/antenna_strict.py $(BANK)/7_eco.gds --top dbbc_bank --out $(CHECKS)/antenna_strict

# The same check on a one-gate layout that must fail and one that must pass
antenna-strict-test:
	$(PYTHON_EXE) tests/antenna_strict/run_bad_input.py --work build/antenna_strict_test
